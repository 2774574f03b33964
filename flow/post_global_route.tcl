# After global routing: antenna diodes
# The SRAM views carry a gate area on every input, so their nets are
# repaired too. A margin keeps the nets that detailed routing lengthens
# inside the rule.
repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_pvd.log

# The guides were written before this hook
write_guides $::env(RESULTS_DIR)/route.guide
