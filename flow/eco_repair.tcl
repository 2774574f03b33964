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
# moves the long met4 wire onto the buffer's input. A pin on a tie net gets a
# tie cell of its own there instead: in run pacing-1 the tied address pins
# of the cache macros' unused port broke the rule, and a buffer driven by a
# tie cell has no delay, so the next repair stopped on STA-1350 (gate delay
# input variable is NaN).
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
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set antenna_buffers 0
proc tie_output { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
      return [[$iterm getMTerm] getName]
    }
  }
  return ""
}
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
    set tie [tie_output $net]
    if { $tie ne "" } {
      set index 0
      while { [$block findInst eco_antenna_tie_$index] != "NULL" } {
        incr index
      }
      set cell [odb::dbInst_create $block $tie_master eco_antenna_tie_$index]
      set output [odb::dbNet_create $block eco_antenna_tie_net_$index]
      $output setSigType [$net getSigType]
      $iterm disconnect
      $iterm connect $output
      [$cell findITerm $tie] connect $output
      $cell setLocation {*}[outside_pin $iterm $tie_master]
      $cell setPlacementStatus PLACED
      utl::info FLW 966 "$mode: eco_antenna_tie_$index drives [$iterm getName] ($tie) for the antenna rule."
      incr antenna_buffers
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

# Diodes far from their net's gates
# The repair after the antenna repair at global routing can move a diode's
# gate onto a new net and leave the diode on the old one: in run closure-8
# ANTENNA_3244 stood 840 um from the nearest other pin of the readback net
# into u_regs/core_rdata_q[14], whose far pins that wire put 0.33 ns over
# the slew limit at ss, and ANTENNA_1011 782 um from its net's. A diode
# more than 100 um from every other pin of its net sits beside no gate and
# only lengthens the net's route, so it is removed and its net routed
# again; the antenna check after the reroute shows whether a gate of that
# net needs a diode of its own.
set stray_diodes 0
if { $mode eq "func" } {
  set micron [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2" } {
      continue
    }
    set iterm [$inst findITerm DIODE]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set nearest ""
    foreach other [$net getITerms] {
      if { [[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2" } {
        continue
      }
      lassign [$other getAvgXY] - ox oy
      set distance [expr { (abs($x - $ox) + abs($y - $oy)) / double($micron) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set distance [expr { (abs($x - ([$box xMin] + [$box xMax]) / 2)
                            + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($micron) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest eq "" || $nearest <= 100 } {
      continue
    }
    utl::info FLW 938 [format "%s: %s removed from %s, %.0f um from its nearest other pin." \
      $mode [$inst getName] [$net getName] $nearest]
    odb::dbInst_destroy $inst
    est::estimate_parasitic_net [sta::find_net [$net getName]]
    incr stray_diodes
  }
}

# Cell pins that break the antenna rule on the routed input
# Detailed routing does not follow the global routes that the antenna repair
# at global routing judged: run closure-8 ended detailed routing with 125
# nets over the ratio (median 1.6 times) after none at global routing. The
# stock repair after detailed routing places its diodes and legalizes with
# every cell free, and in that run the reroute after its 140 diodes started
# from 5,040 markers and stalled at 87 in the decoder box. Here each cell pin
# that the check names on the input gets a diode of its own at the pin's
# cell after the timing repair, on the net that the pin is on by then; the
# legalization locks every unchanged cell, so only the diodes and the
# repair's own cells move, and the diode's net is routed again with the
# other changed nets. Macro pins are left to the buffers above. In the
# functional session only, the first of the round.
# How many diodes a pin gets is set in eco_procs.tcl (eco_diodes_needed).
set violating [dict create]
if { $mode eq "func" } {
  set violating [eco_antenna_pins $::env(REPORTS_DIR)/eco_antennas_input.log]
}

# Long nets that the slew repair leaves
# In run closure-8 the readback net from wire34838 (buf_16) to
# u_regs/core_rdata_q[14] D ran 886 um, with 21 diodes beside the register,
# and reached 1.33 ns at ss at its far pins (limit 1 ns); repair_design left
# it, in the round and again in a probe on the result. Such a net gets one
# buffer halfway between its driver and the centre of its pins over the
# limit, and the buffer drives every load nearer that centre than the
# driver, so each half carries about half the wire and the far pins keep
# their diodes. Nets whose pins over the limit lie within 100 um of the
# driver are left to repair_design.
proc split_slow_nets { } {
  global mode
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -no_line_splits
  set report [sta::redirect_string_end]
  set slow [dict create]
  set sta_nets [dict create]
  foreach line [split $report \n] {
    if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if { $pin == "NULL" } {
      utl::error FLW 909 "slew report names $pin_name, not a pin of the design"
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set net_name [[$iterm getNet] getName]
    dict lappend slow $net_name $iterm
    dict set sta_nets $net_name [get_nets -of_objects $pin]
  }
  if { [dict size $slow] == 0 && [sta::max_slew_violation_count] > 0 } {
    utl::error FLW 935 "[sta::max_slew_violation_count] slew misses, none parsed from the report"
  }
  set buffer_cell [lindex [get_lib_cells */sky130_fd_sc_hd__buf_8] 0]
  set split 0
  dict for {net_name iterms} $slow {
    set net [$block findNet $net_name]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    lassign [$driver getAvgXY] - dx dy
    set cx 0
    set cy 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] - x y
      set cx [expr { $cx + $x / double([llength $iterms]) }]
      set cy [expr { $cy + $y / double([llength $iterms]) }]
    }
    set span [expr { abs($cx - $dx) + abs($cy - $dy) }]
    if { $span < 100 * [$block getDbUnitsPerMicron] } {
      continue
    }
    set loads {}
    foreach pin [get_pins -of_objects [dict get $sta_nets $net_name]] {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" || $iterm eq $driver } {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      if { abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy) } {
        lappend loads $pin
      }
    }
    set micron [$block getDbUnitsPerMicron]
    set x [expr { ($dx + $cx) / 2.0 / $micron }]
    set y [expr { ($dy + $cy) / 2.0 / $micron }]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $loads -location [list $x $y] \
      -buffer_name eco_slew_buffer -net_name eco_slew_net]
    set buffer_name [get_full_name $buffer]
    est::estimate_parasitic_net [sta::find_net $net_name]
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $buffer_name/X]]
    utl::info FLW 936 [format "%s: %s at (%.1f, %.1f) um drives %d loads of %s\
      (%d pins over the slew limit, %.0f um from the driver)." $mode $buffer_name $x $y \
      [llength $loads] $net_name [llength $iterms] [expr { $span / $micron }]]
    incr split
  }
  utl::info FLW 937 "$mode: $split nets split for slew; [sta::max_slew_violation_count] slew misses left\
    on estimated parasitics."
}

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
  split_slow_nets
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
rename design_is_routed ""
rename pvd_design_is_routed design_is_routed

if { $mode eq "func" } {
  eco_place_diodes $violating $mode 1
}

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
