# Constraint check of one mode on the floorplan database
# Fails on an object that the SDC names but the design lacks, and on any
# check_setup finding (unconstrained endpoint, port without a delay,
# unclocked register, register with several clocks, loop).

define_corners slow fast
foreach lib $::env(PVD_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PVD_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(PVD_CHECK_ODB)

utl::teeStringBegin
read_sdc $::env(PVD_CHECK_SDC)
set sdc_log [utl::teeStringEnd]

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]

set misses 0
foreach line [split $sdc_log "\n"] {
  if { [regexp {WARNING STA|ERROR STA|not found} $line] } {
    incr misses
  }
}
foreach line [split $setup_log "\n"] {
  if { [string match "Warning:*" $line] } {
    incr misses
  }
}

set mode [file rootname [file tail $::env(PVD_CHECK_SDC)]]
if { $misses > 0 } {
  utl::error FLW 940 "$mode constraints: $misses findings above"
}
utl::info FLW 941 "$mode constraints: every object found, check_setup clean"
