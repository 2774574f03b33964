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

# The guides were written before this hook
write_guides $::env(RESULTS_DIR)/route.guide
