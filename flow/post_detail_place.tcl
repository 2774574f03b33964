# After detailed placement: setup repair
# Clocks are still ideal, so hold waits for the tree. Buffering is left to
# the later stages, because at this point it strings buffers along the
# estimated wires of the engine's control paths.
# test_mode buffer tree
# The functional SDC holds test_mode by case analysis, so the placement
# repair left its 75 loads (clock muxes, reset bypass muxes, the slices'
# clock gates) on the port's own driver: 8.7 ns of slew at ss in run
# signoff-1. Repair runs once more with the port free.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]

estimate_parasitics -placement
repair_timing_helper -setup -skip_buffering
source $::env(PVD_FLOW)/cell_padding.tcl
detailed_placement
optimize_mirroring
utl::info FLW 940 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
report_tns
