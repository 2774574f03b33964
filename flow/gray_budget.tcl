# Gray pointer budget for the repair sessions
#
# The specification bounds the bit skew of each Gray pointer at the first
# synchronizer stage (1.0 ns); the SDC bounds only its delay (8.0 ns, the
# lane crossing). Run closure-6 left lane 2's read pointer with four bits at
# 3.2 to 3.3 ns at ss and two that repair had buffered for other reasons at
# 2.2 and 2.4 ns: 1.159 ns of skew. Repair has no skew target, so each
# pointer bit gets the same tighter delay here, which pulls the slow bits
# towards the fast ones: 3.2 ns less the first stage's setup time (about
# 0.7 ns for sdfrtp_1 at ss) leaves 2.5 ns of data delay. The budget lives
# in the flow's repair sessions only (written on into the stage SDCs after
# the tree); sign-off times the SDC as written, and the own Gray report
# measures the skew.
set pvd_gray_budget [expr { [info exists ::env(PVD_GRAY_BUDGET)] ? $::env(PVD_GRAY_BUDGET) : 3.2 }]
set pvd_gray_pins [get_pins -hierarchical {*u_rd_pointer_sync/stage1_q*/D *u_wr_pointer_sync/stage1_q*/D}]
if { [llength $pvd_gray_pins] != 48 } {
  utl::error FLW 997 "[llength $pvd_gray_pins] Gray pointer synchronizer inputs found, expected 48"
}
set_max_delay $pvd_gray_budget -ignore_clock_latency -to $pvd_gray_pins
utl::info FLW 998 "Gray pointer budget $pvd_gray_budget ns on [llength $pvd_gray_pins] synchronizer inputs."
