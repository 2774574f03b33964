# After the tree

# core_clk below the trunk
source $::env(PVD_FLOW)/clock_balance.tcl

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
