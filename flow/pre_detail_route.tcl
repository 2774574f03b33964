# Before detailed routing

source $::env(PVD_FLOW)/antenna_args.tcl

# Thread count of the routing stage (config.mk, PVD_ROUTE_CORES)
if { [info exists ::env(PVD_ROUTE_CORES)] } {
  set_thread_count $::env(PVD_ROUTE_CORES)
  utl::info FLW 993 "Routing stage threads: $::env(PVD_ROUTE_CORES)."
}

# Repair after the antenna repair at global routing
# The stock repair at global routing runs before the antenna repair, whose
# jumpers, diodes, legalization and reroutes change the nets that it
# repaired: in run closure-2 that repair ended at -0.139 ns and the saved
# database read -1.004 ns at the slow corner, on a 45-load net whose far
# pins had a 1.71 ns slew. Here, in the fresh session of the routing stage,
# slew, capacitance and timing are repaired again on the saved global
# routes, the changed nets are rerouted globally, and the antenna repair runs
# once more on what that changed. (In the global-route session itself the
# estimator refused the repair after the antenna repair: EST-0104,
# inconsistent parasitics state.)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PVD_FLOW)/cell_padding.tcl
source $::env(PVD_FLOW)/repair_limits.tcl
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
set pvd_congestion {}
if { [string match "*-allow_congestion*" $::env(GLOBAL_ROUTE_ARGS)] } {
  set pvd_congestion -allow_congestion
}
proc pvd_reroute_changed { congestion } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$congestion
  estimate_parasitics -global_routing
}
proc pvd_slack_note { id label } {
  utl::info FLW $id "$label: setup\
    [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, hold\
    [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns."
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
pvd_slack_note 991 "Saved global routes"
# Slew ahead of the diodes
# The antenna repair below loads the nets that it protects, and no repair
# can follow it in this session (EST-0104, inconsistent parasitics state,
# in every order tried on run closure-5's database). In run closure-5
# sign-off then found 136 pins over 1 ns at ss, besides the test clock
# branch mostly diodes on two long buf_12 nets (23 and 32 diodes), so this
# repair aims 30% below the limit instead of the flow's 20%. On closure-5's
# saved global routes a margin of 30 resized 421 cells and left setup at
# -0.765 ns before the timing repair (-0.782 ns at 20); a margin of 50
# resized 4,818 and left -1.349 ns, and the timing repair then ended at
# -0.354 ns against closure-5's -0.101 ns. scan_en and test_mode are freed
# for this repair, as at placement, since the functional SDC holds them
# constant: closure-5's decoder scan-enable pins read 1.33 ns.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -verbose -slew_margin 30 -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports {test_mode scan_en}]
pvd_reroute_changed $pvd_congestion
repair_timing_helper
pvd_reroute_changed $pvd_congestion
repair_antennas -iterations 2 -ratio_margin 30 {*}$pvd_congestion
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_pvd_2.log
estimate_parasitics -global_routing
pvd_slack_note 992 "After the repair before detailed routing"
