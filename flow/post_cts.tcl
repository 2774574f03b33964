# After the tree

# SRAM clock pins onto the register tree (taken off in pre_cts.tcl)
set block [ord::get_db_block]
foreach entry $::pvd_sram_clocks {
  lassign $entry sram_name pin registers
  set sram [$block findInst $sram_name]
  set iterm [$sram findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if { !$found } {
    set box [$sram getBBox]
    set pin_x [$box xMin]
    set pin_y [$box yMin]
  }
  set best ""
  set best_distance 0
  foreach name $registers {
    set register [$block findInst $name]
    if { $register == "NULL" } {
      continue
    }
    lassign [$register getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $register
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 946 "$sram_name/$pin: no register of its net is left"
  }
  set leaf [[$best findITerm CLK] getNet]
  $iterm connect $leaf
  utl::info FLW 947 "$sram_name/$pin on [$leaf getName] with [$best getName],\
    [expr { $best_distance / 1000.0 }] um away"
}

# Root buffers at the core_clk pin
# The tree builder puts its root buffers at the centre of the sinks, so the
# pin's own driver charges the whole wire from the south edge. Beside the
# pin, the first clkbuf_16 drives that wire instead, which took 0.65 ns off
# the insertion delay at ss.
set block [ord::get_db_block]
set clock_port [$block findBTerm core_clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set root_y [expr { [$pin_box yMax] + 15000 }]
foreach iterm [[$clock_port getNet] getITerms] {
  set root [$iterm getInst]
  if { [string match "*clkbuf*" [[$root getMaster] getName]] } {
    utl::info FLW 941 "[$root getName] moved to the core_clk pin"
    $root setLocation $root_x $root_y
    set root_x [expr { $root_x + 8000 }]
  }
}
source $::env(PVD_FLOW)/cell_padding.tcl
detailed_placement

# Port budgets from the built tree, then repair
set ::clock_tree_built 1
source $::env(PVD_SDC)
estimate_parasitics -placement

# Clock mux test inputs on a branch of their own (taken off in pre_cts.tcl)
# A clkbuf_16 beside the core_clk pin drives the five test inputs, and
# repair_clock_nets buffers the branch where its wire is too long. The
# inputs then see core_clk about 1.5 ns after the pin at ss, and each
# domain's tree adds its own 1.5 to 2.5 ns behind the mux, which puts the
# lane and APB registers within some 0.4 ns of the core registers' mean in
# shift. Joined to the core tree itself instead, the inputs came 0.7 to
# 1.2 ns too late (the tree's west nets arrive late and the wire to the
# mux adds to that), and their wires slowed the trunk nets.
set port [$block findBTerm core_clk]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] pvd_test_clkbuf]
set test_net [odb::dbNet_create $block pvd_test_clk]
$test_net setSigType CLOCK
[$buffer findITerm A] connect [$port getNet]
[$buffer findITerm X] connect $test_net
set pin_box [[lindex [$port getBPins] 0] getBBox]
$buffer setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 - 8000 }] [expr { [$pin_box yMax] + 15000 }]
$buffer setPlacementStatus PLACED
foreach name $::pvd_test_clock_pins {
  [[$block findInst $name] findITerm A1] connect $test_net
}
estimate_parasitics -placement
repair_clock_nets
foreach name $::pvd_test_clock_pins {
  utl::info FLW 939 "$name/A1: core_clk at [format %.3f [get_property [get_pins $name/A1] arrival_max_rise]] ns"
}
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Shift hold, in a session of its own
source $::env(PVD_FLOW)/repair_modes.tcl
