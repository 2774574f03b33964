# Setup and hold per clock on a placed database, with placement parasitics
# openroad -exit scripts/report_timing.tcl (PVD_ODB, PVD_SDC, PVD_SLOW_LIBS, PVD_FAST_LIBS)

define_corners slow fast
foreach lib $::env(PVD_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PVD_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(PVD_ODB)
read_sdc $::env(PVD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc summary { paths } {
  set worst 1e9
  set total 0.0
  set count 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr { min($worst, $slack) }]
    if { $slack < 0 } {
      set total [expr { $total + $slack }]
      incr count
    }
  }
  return [list $worst $total $count]
}

proc report_row { label args } {
  set setup [summary [find_timing_paths {*}$args -corner slow -path_delay max -group_path_count 100000 -endpoint_path_count 1]]
  set hold [summary [find_timing_paths {*}$args -corner fast -path_delay min -group_path_count 100000 -endpoint_path_count 1]]
  lassign $setup wns tns violations
  lassign $hold hold_wns hold_tns hold_violations
  if { $wns == 1e9 } {
    return
  }
  if { $hold_wns == 1e9 } {
    set hold_wns "-"
  } else {
    set hold_wns [format %.3f $hold_wns]
  }
  puts [format "%-14s %9.3f %10.2f %6d %9s %6d" $label $wns $tns $violations $hold_wns $hold_violations]
}

puts [format "%-14s %9s %10s %6s %9s %6s" group "WNS slow" "TNS slow" viol "hold fast" viol]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
  report_row $clock -path_group $clock
}
report_row asynchronous -path_group asynchronous
report_row lanes->core -from [get_clocks lane_clk*] -to [get_clocks core_clk]
report_row core->lanes -from [get_clocks core_clk] -to [get_clocks lane_clk*]
report_row pclk->core -from [get_clocks pclk] -to [get_clocks core_clk]
report_row core->pclk -from [get_clocks core_clk] -to [get_clocks pclk]
report_row stream_hold -to [get_ports stream_hold]

report_checks -corner slow -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3
report_checks -corner fast -path_delay min -group_path_count 1 -digits 3
report_checks -corner slow -path_delay max -from [get_clocks lane_clk*] -to [get_clocks core_clk] -format end -group_path_count 5
report_checks -corner slow -path_delay max -from [get_clocks lane_clk*] -to [get_clocks core_clk] -digits 3
