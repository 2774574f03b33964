# ECO: routing of the changed nets, antennas and fill

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PVD_FLOW)/eco_procs.tcl
eco_read_db $::env(PVD_ECO_INPUT)
source $::env(PVD_FLOW)/pre_global_route.tcl
source $::env(PVD_FLOW)/antenna_args.tcl

# Detailed routing with the flow's settings
# The router keeps the wires of unchanged nets and routes the nets that the
# repair sessions left without wires, along their incremental guides.
set route_args {}
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt

# Pins without access point
# The router can stop with DRT-1231 on a pin of a net that the repair did
# not change (u_stream_fifo/window[719] RESET_B in run eco-1). Routing again
# in the same session after that error kept the router near 4,100 markers,
# while a fresh session with that net's wires destroyed beforehand went
# from 5,979 to 81 markers in four passes. The round therefore lists every
# pin that such an error named (PVD_ECO_NO_ACCESS_PINS) and starts a new
# route session, which destroys the wires of their nets before routing.
set block [ord::get_db_block]
set cleared 0
if { [file exists $::env(PVD_ECO_NO_ACCESS_PINS)] } {
  set file [open $::env(PVD_ECO_NO_ACCESS_PINS)]
  set pins [split [string trim [read $file]] \n]
  close $file
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set wire [[$iterm getNet] getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
}
utl::info FLW 966 "Wires of $cleared nets on pins without access point destroyed."

# Reset pins of sdfrtp_1 in R0
# A route of run closure-6's routed database with nothing changed stopped
# in its first pass with DRT-1231 on such a pin, as each of the round's
# three attempts had on another one; with the wires of the 347 nets on
# these pins destroyed first, the same route passed and converged. Only
# their reset nets are routed again, which costs a few passes.
set reset_nets 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdfrtp_1" || [$inst getOrient] ne "R0" } {
    continue
  }
  set net [[$inst findITerm RESET_B] getNet]
  if { $net != "NULL" && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr reset_nets
  }
}
utl::info FLW 968 "Wires of $reset_nets reset nets on sdfrtp_1 (R0) destroyed."

detailed_route {*}$route_args

# Antennas
# Each round of diodes costs another detailed route. Nets left after the
# last round show in the final check and in sign-off.
set rounds 0
while { [check_antennas] > 0 && $rounds < $::env(PVD_ECO_ANTENNA_ROUNDS) } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
# Diode passes after the route
# The route of a round's changed nets can break the antenna rule on nets
# that were clean before: on run closure-8's routed database the first
# round's route left 18 such nets, the second 1 and the third 2, each left
# for the next round's functional session. A pass here gives those pins the
# diodes that they need (eco_antenna_pins) beside their cells, with every
# other cell locked, routes the nets that got them again along incremental
# global routes, and checks again, up to PVD_ECO_DIODE_PASSES times. Pins on
# macros get no diode, and a pass with none to place ends the passes.
set passes 0
while { $passes < $::env(PVD_ECO_DIODE_PASSES) } {
  set violating [eco_antenna_pins $::env(REPORTS_DIR)/eco_antennas_pass$passes.log]
  if { [dict size $violating] == 0 } {
    break
  }
  incr passes
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set nets [eco_place_diodes $violating "route pass $passes" 0]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if { [llength $nets] == 0 } {
    break
  }
  detailed_route {*}$route_args
}
utl::info FLW 948 "$passes diode passes after the route."

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Same-net notches at macro pins
source $::env(PVD_FLOW)/eco_notch.tcl

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if { ![design_is_routed] } {
  utl::error FLW 965 "ECO routing left unrouted nets"
}
write_db $::env(PVD_ECO_OUTPUT)
