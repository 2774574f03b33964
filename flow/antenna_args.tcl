# Antenna repair after detailed routing
# The stock step calls repair_antennas without -allow_congestion, which
# stops on any overflow that global routing left (GRT-0232); it gets the
# flag when global routing had it.
if { [string match "*-allow_congestion*" $::env(GLOBAL_ROUTE_ARGS)]
     && [info commands ::pvd_stock_repair_antennas] == "" } {
  rename ::repair_antennas ::pvd_stock_repair_antennas
  proc ::repair_antennas { args } {
    if { "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    return [uplevel 1 [list ::pvd_stock_repair_antennas {*}$args]]
  }
}
