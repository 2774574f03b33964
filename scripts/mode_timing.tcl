# Setup and hold of one mode at one corner on a database with a built tree
# PVD_CORNER=ss_100C_1v60 PVD_SDC=constraints/shift.sdc PVD_ODB=... PVD_SRAM_LIBS=... PLATFORM_DIR=...
#   openroad -exit scripts/mode_timing.tcl

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corner.tcl]

# Worst slack, total negative slack and failing endpoints
proc summary { min_max } {
  set paths [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set total 0.0
  foreach path $paths {
    set total [expr { $total + [get_property $path slack] }]
  }
  set worst [sta::worst_slack_cmd $min_max]
  if { abs($worst) > 1e30 } {
    utl::error FLW 954 "no constrained $min_max path in $::sdc"
  }
  return [format "%8.3f %9.2f %6d" [expr { $worst * 1e9 }] $total [llength $paths]]
}

puts [format "%-6s %-13s %8s %9s %6s" check corner "WNS ns" "TNS ns" viol]
puts [format "%-6s %-13s %s" setup $corner [summary max]]
puts [format "%-6s %-13s %s" hold $corner [summary min]]

report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -digits 3 -fields {cap slew}
report_checks -path_delay max -group_path_count 5 -format end
