# After global routing: antenna diodes
# The SRAM views carry a gate area on every input, so their nets are
# repaired too. A margin keeps the nets that detailed routing lengthens
# inside the rule. Its incremental reroute stops on any overflow left
# (GRT-0232) unless it may allow congestion, as global routing itself may.
set antenna_args {-iterations 5 -ratio_margin 30}
if { [string match "*-allow_congestion*" $::env(GLOBAL_ROUTE_ARGS)] } {
  lappend antenna_args -allow_congestion
}
repair_antennas {*}$antenna_args
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_pvd.log

# Repair again after the antenna repair
# The stock repair runs before the antenna repair, whose jumpers, diodes,
# legalization and reroutes change the nets that it repaired: in run
# closure-2 the stock repair ended at -0.139 ns and the saved database read
# -1.004 ns at the slow corner, on a 45-load net whose far pins had a
# 1.71 ns slew. Slew, capacitance and timing are repaired again on the
# final routes, the changed nets are rerouted, and the antenna repair runs
# once more on what that changed.
proc pvd_reroute_changed { } {
  set args {}
  if { [string match "*-allow_congestion*" $::env(GLOBAL_ROUTE_ARGS)] } {
    lappend args -allow_congestion
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$args
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
utl::info FLW 991 "After antenna repair: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
  hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns."
repair_design_helper
pvd_reroute_changed
repair_timing_helper
pvd_reroute_changed
repair_antennas {*}[lreplace $antenna_args 1 1 2]
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_pvd.log
estimate_parasitics -global_routing
utl::info FLW 992 "After the second repair: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
  hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns."

# The guides were written before this hook
write_guides $::env(RESULTS_DIR)/route.guide
