# Every supply pin must reach the grid
# Cells are not placed yet, so the grid is checked against the macros alone.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt
}

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      utl::warn FLW 930 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  utl::error FLW 931 "$unconnected supply pins are unconnected"
}
