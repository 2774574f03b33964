# ECO: slack of one mode on an ECO database, at the corners in CORNERS

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PVD_FLOW)/eco_procs.tcl

source $::env(SCRIPTS_DIR)/read_liberty.tcl
eco_read_db $::env(PVD_ECO_INPUT)
eco_read_parasitics

set ::clock_tree_built 1
read_sdc $::env(PVD_ECO_SDC)
set_propagated_clock [all_clocks]
eco_report_slack $::env(PVD_ECO_LABEL)
# Pins over the slew limit: eco slew LABEL CORNER COUNT
puts "eco slew $::env(PVD_ECO_LABEL) $::env(CORNERS) [sta::max_slew_violation_count]"
report_check_types -max_slew -violators -max_count 20

# Worst paths
report_checks -path_delay max -group_path_count 1 -digits 3 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 1 -digits 3 -fields {slew cap fanout}
