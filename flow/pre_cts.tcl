# Before the tree

source $::env(PVD_FLOW)/cell_padding.tcl

# SRAM clock pins off the tree builder's macro tree
# With the SRAM clock pins among its sinks, the tree builder builds a
# separate one-level tree for them and the slices' clock gates, balanced
# coarsely against the register tree: the SRAM pins came last, 2 ns after
# the first registers (run signoff-1). Each SRAM clock pin is taken off its
# net here and joined after the tree to the leaf net of the nearest register
# that shared its net (post_cts.tcl), so it arrives with that register.
set ::pvd_sram_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![string match clk* $pin] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 943 "[$inst getName]/$pin is not connected"
    }
    set registers {}
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if { [string match "sky130_fd_sc_hd__*df*" [$master getName]]
           && [[$other getMTerm] getName] == "CLK" } {
        lappend registers [[$other getInst] getName]
      }
    }
    if { [llength $registers] == 0 } {
      utl::error FLW 944 "[$inst getName]/$pin shares its net [$net getName] with no register"
    }
    lappend ::pvd_sram_clocks [list [$inst getName] $pin $registers]
    $iterm disconnect
  }
}
utl::info FLW 945 "[llength $::pvd_sram_clocks] SRAM clock pins taken off the tree."

# Clock mux test inputs off the tree
# In shift, core_clk reaches the lane and APB domains through each clock
# mux's A1 input. As a sink of the core_clk net, that input is balanced by
# the tree builder against the whole lane tree behind the mux, with a chain
# of delay buffers. It is taken off the net here and joined after the tree
# to a branch of its own from the core_clk pin (post_cts.tcl).
set ::pvd_test_clock_pins {}
set core_net [[$block findBTerm core_clk] getNet]
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if { [[$iterm getMTerm] getName] == "A1"
       && ([string match "*_clock_mux/u_mux" [$inst getName]]
           || [$inst getName] == "u_pclk_mux/u_mux") } {
    lappend ::pvd_test_clock_pins [$inst getName]
    $iterm disconnect
  }
}
if { [llength $::pvd_test_clock_pins] != 5 } {
  utl::error FLW 932 "[llength $::pvd_test_clock_pins] clock mux test inputs found on core_clk, expected 5"
}
utl::info FLW 949 "[llength $::pvd_test_clock_pins] clock mux test inputs taken off the tree."

# core_clk trunk
source $::env(PVD_FLOW)/clock_trunk.tcl
