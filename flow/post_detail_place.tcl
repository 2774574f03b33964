# After detailed placement: setup repair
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
