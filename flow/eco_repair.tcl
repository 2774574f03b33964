# ECO: timing repair of one mode on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PVD_FLOW)/eco_procs.tcl
set mode $::env(PVD_ECO_MODE)

# Libraries, design and parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
eco_read_db $::env(PVD_ECO_INPUT)
eco_read_parasitics
set_dont_use $::env(DONT_USE_CELLS)
if { $mode eq "shift" } {
  set_dont_use $::env(PVD_SHIFT_DONT_USE)
}

# Constraints
# The port budgets follow the built tree, so the parasitics come first.
set ::clock_tree_built 1
read_sdc $::env(PVD_ECO_SDC)
set_propagated_clock [all_clocks]
eco_report_slack $mode/before

# Incremental global routing around the changes
remove_fillers
source $::env(PVD_FLOW)/pre_global_route.tcl
global_route -start_incremental

# Placement and connections before the change
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Buffers at macro inputs that break the antenna rule
# The nets into the descriptor table SRAM's din0 already carry diodes from
# the repair after global routing, so repair_antennas skips them (GRT-0243).
# A buffer just outside the macro gives the pin a short net of its own and
# moves the long met4 wire onto the buffer's input.
proc outside_pin { iterm master } {
  set pin [$iterm getBBox]
  set macro [[$iterm getInst] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set width [$master getWidth]
  set height [$master getHeight]
  set sides [list \
    [expr { $y - [$macro yMin] }] [list $x [expr { [$macro yMin] - 2 * $height }]] \
    [expr { [$macro yMax] - $y }] [list $x [expr { [$macro yMax] + $height }]] \
    [expr { $x - [$macro xMin] }] [list [expr { [$macro xMin] - 2 * $width }] $y] \
    [expr { [$macro xMax] - $x }] [list [expr { [$macro xMax] + $width }] $y]]
  return [lindex [lsort -integer -index 0 -stride 2 $sides] 1]
}

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set antenna_buffers 0
suppress_message ANT 1
suppress_message ANT 2
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || ![$iterm isInputSignal]
         || [$net getWire] == "NULL" || [check_antennas -net [$net getName]] == 0 } {
      continue
    }
    set index 0
    while { [$block findInst eco_antenna_buffer_$index] != "NULL" } {
      incr index
    }
    set buffer [odb::dbInst_create $block $buffer_master eco_antenna_buffer_$index]
    set output [odb::dbNet_create $block eco_antenna_net_$index]
    $iterm disconnect
    $iterm connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[outside_pin $iterm $buffer_master]
    $buffer setPlacementStatus PLACED
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    est::estimate_parasitic_net [sta::find_net [$output getName]]
    utl::info FLW 967 "$mode: eco_antenna_buffer_$index drives [$iterm getName] for the antenna rule."
    incr antenna_buffers
  }
}
unsuppress_message ANT 1
unsuppress_message ANT 2

# Setup at the slow corner, hold at both
# On a routed design repair_timing builds its buffer trees from the global
# routes, which the router's guides only partly give after detailed routing
# (RSZ-0074, and a crash in buffer removal). It is told that the design is
# not routed, so that the changed nets are estimated from their placement.
rename design_is_routed pvd_design_is_routed
proc design_is_routed { args } {
  return 0
}
# Slew and capacitance first, on the extracted wires and the diodes that
# detailed routing left: run closure-5's sign-off found slews over 1 ns at
# ss on long nets whose diodes came after the flow's last slew repair. In
# the functional session only, with scan_en and test_mode free as at
# placement.
if { $mode eq "func" } {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -verbose -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
# No buffer removal: on run closure-6's routed database the first removal
# stopped the session with GRT-0703 (no segment of the routing at a pin).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
# Slew again after the setup repair, whose rebuffering left four pins over
# 1 ns at ss in run closure-7 (u_stream_fifo/rebuffer34675/A at 1.3 ns).
if { $mode eq "func" } {
  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design -verbose -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
rename design_is_routed ""
rename pvd_design_is_routed design_is_routed

# Legalization
# Every cell that kept its master is locked, so that only new and resized
# cells move and the routed wires of the rest still fit.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
       && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Wires of the nets whose pins changed or moved
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if { [dict exists $cells_before $name] && [dict get $cells_before $name] eq $now } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    dict set changed $name $net
  }
}
set destroyed 0
dict for {name net} $changed {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 964 "$mode: [dict size $changed] nets changed, wires of $destroyed destroyed."

global_route -end_incremental
eco_report_slack $mode/repaired

write_db $::env(PVD_ECO_OUTPUT)
