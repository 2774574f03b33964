# Fitted wire RC
# The stock step reads the platform's wire RC again after loading the
# design; the repair below should see the fitted values (run rc-1).
source $::env(LAYER_PARASITICS_FILE)

# After detailed placement: setup repair
# Clocks are still ideal, so hold waits for the tree. Buffering is left to
# the later stages, because at this point it strings buffers along the
# estimated wires of the engine's control paths.
# test_mode and scan_en buffer trees
# The functional SDC holds test_mode and scan_en by case analysis, so the
# placement repair left their loads on the ports' own drivers: test_mode's
# 75 (clock muxes, reset bypass muxes, the slices' clock gates) gave 8.7 ns
# of slew at ss in run signoff-1, and scan_en's scan flops 6.8 ns in run
# signoff-2. Repair runs once more with both ports free.
# The wire length limit puts a driver near the far pins of long nets: in run
# signoff-2 the descriptor SRAM's din0 nets ran over a millimetre on met4
# into pins with little gate and broke the antenna rule after every repair.
# The stock detailed placement step sets no dont_use list, and without it
# this repair took probe_p_8 cells, whose pins global routing cannot reach.
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design -max_wire_length 1000 -cap_margin 20 -slew_margin 20
set_case_analysis 0 [get_ports {test_mode scan_en}]

estimate_parasitics -placement
repair_timing_helper -setup -skip_buffering
source $::env(PVD_FLOW)/cell_padding.tcl
detailed_placement
optimize_mirroring
utl::info FLW 940 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
