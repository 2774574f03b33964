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

# Clock gates one level up the tree
# Built with -no_insertion_delay, the tree clocks each slice clock gate with
# the registers, and the gate and its own two-level tree then put the gated
# registers some 1.1 ns after them (ss, placement parasitics). Each gate's
# clock pin moves to the input net of the buffer that drove it, which took
# 0.35 ns off that; two levels up loaded the upper nets and slowed other
# registers instead.
set lifted 0
foreach inst [$block getInsts] {
  if { ![string match "sky130_fd_sc_hd__sdlclkp_*" [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set driver ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" || ![string match "sky130_fd_sc_hd__clkbuf_*" [[$driver getMaster] getName]] } {
    continue
  }
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      set upper [$iterm getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      incr lifted
    }
  }
}
utl::info FLW 948 "$lifted clock gates moved one level up the tree."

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
