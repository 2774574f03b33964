# After the tree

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
repair_timing_helper
detailed_placement
