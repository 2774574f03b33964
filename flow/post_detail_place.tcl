# Fitted wire RC
# The stock step reads the platform's wire RC again after loading the
# design; the repair below should see the fitted values (run rc-1).
source $::env(LAYER_PARASITICS_FILE)

# The stock detailed placement step sets no dont_use list, and without it
# the repair below took probe_p_8 cells, whose pins global routing cannot
# reach.
set_dont_use $::env(DONT_USE_CELLS)

# A buffer beside every SRAM output pin
# The SRAM outputs may drive 27.6 fF. Left to the repairs, a read-data net
# got a chain of seven buffers of about 100 um each, sized from the SRAM
# pin's own limit, ahead of its long hop to the stream FIFO's window
# registers (run closure-1: setup -0.96 ns after the falling-edge read), and
# in run signoff-2 the cache's dout0 pins carried 34 fF at tt. The buffer
# drives the net instead, and the SRAM pin only a short stub to it.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6]
set buffered 0
foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] } {
    continue
  }
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] != "OUTPUT" || $net == "NULL" || [llength [$net getITerms]] < 2 } {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if { !$found } {
      utl::error FLW 933 "[$sram getName]/[[$iterm getMTerm] getName] has no pin shape"
    }
    if { $pin_y - [$box yMin] < [$box yMax] - $pin_y } {
      set y [expr { [$box yMin] - 4000 }]
    } else {
      set y [expr { [$box yMax] + 1000 }]
    }
    set name "sram_out_buffer_$buffered"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set stub [odb::dbNet_create $block "sram_out_$buffered"]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm X] connect $net
    $buffer setLocation $pin_x $y
    $buffer setPlacementStatus PLACED
    incr buffered
  }
}
global_connect
utl::info FLW 934 "$buffered SRAM output pins buffered."

# test_mode and scan_en buffer trees
# The functional SDC holds test_mode and scan_en by case analysis, so the
# placement repair left their loads on the ports' own drivers: test_mode's
# 75 (clock muxes, reset bypass muxes, the slices' clock gates) gave 8.7 ns
# of slew at ss in run signoff-1, and scan_en's scan flops 6.8 ns in run
# signoff-2. Repair runs once more with both ports free.
# The wire length limit puts a driver near the far pins of long nets: in run
# signoff-2 the descriptor SRAM's din0 nets ran over a millimetre on met4
# into pins with little gate and broke the antenna rule after every repair.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design -max_wire_length 1000 -cap_margin 20 -slew_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Setup repair
# Clocks are still ideal, so hold waits for the tree. Buffering is left to
# the later stages, because at this point it strings buffers along the
# estimated wires of the engine's control paths.
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffering
source $::env(PVD_FLOW)/cell_padding.tcl
detailed_placement
optimize_mirroring
utl::info FLW 940 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
