# Shift-mode hold repair on the tree database, in a session of its own
# (started by repair_modes.tcl, PVD_SHIFT_IN and PVD_SHIFT_OUT)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PVD_SHIFT_IN)
set ::clock_tree_built 1
read_sdc $::env(PVD_SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(PVD_SHIFT_DONT_USE)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(PVD_FLOW)/cell_padding.tcl
report_worst_slack -min -digits 3

repair_timing_helper -hold
detailed_placement
write_db $::env(PVD_SHIFT_OUT)

estimate_parasitics -placement
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
