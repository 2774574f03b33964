# Before global routing
source $::env(PVD_FLOW)/cell_padding.tcl
source $::env(PVD_FLOW)/repair_limits.tcl

# Routing resources
# Global routing gets most of met1 and met2 as well as met3 and met4. On the
# floorplan of run signoff-1, higher reductions on met1 and met2 left the
# overflow near 4,700, most of it over the cache macros.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
# Less at the upper-left cache macro's north-west corner, where run lag-5's
# detailed routing stalled on met1 and met2 shorts while global routing
# read no overflow (cell_padding.tcl): nets that only pass go round it.
apply {{} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [pvd_cache_corner] cx cy
  set box [list [expr { $cx / double($dbu) - 100 }] [expr { $cy / double($dbu) - 100 }] \
    [expr { $cx / double($dbu) + 50 }] [expr { $cy / double($dbu) + 60 }]]
  foreach {layer adjustment} {met1 0.5 met2 0.5 met3 0.3} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
  utl::info FLW 916 "Routing resources reduced at the cache corner, box $box um."
}}

# Clock nets without non-default rules
# Where a region overflows, the global router drops the rule of one clock
# net and routes everything again, one net a round. The tree builder gives
# the rule to every gated root net, so the rounds ran for half an hour.
set ruled 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
utl::info FLW 942 "Non-default rules taken off $ruled nets."

# Incremental reroutes under overflow, and layers by resistance
# The stock stage ends its incremental reroutes without -allow_congestion,
# which stops a run whose first global route ended with overflow.
# The first route also assigns layers by resistance. In run pacing-1 the
# hub nets of the core_clk trunk, up to 2 mm from the hub to their region's
# root, came out of it with up to 0.85 mm on met1 and 1.2 mm on met2 (the
# platform's clock layer range did not hold them), and the longest reached
# its region 3.1 ns late: setup -2.16 ns at ss. The same route with
# -resistance_aware kept every hub net on met3 and met4. The mode is then
# switched off. After such a route the stock repair's incremental reroutes
# stopped on GRT-0183 (heap underflow during 3D maze routing), with the mode
# on and off, so this stage skips that repair and leaves it to the routing
# stage, which repairs the saved global routes in a session of its own
# (pre_detail_route.tcl).
if { [info commands ::pvd_stock_global_route] == "" } {
  rename ::global_route ::pvd_stock_global_route
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args
         && [string match "*-allow_congestion*" $::env(GLOBAL_ROUTE_ARGS)] } {
      lappend args -allow_congestion
    }
    if { "-start_incremental" in $args || "-end_incremental" in $args } {
      return [uplevel 1 [list ::pvd_stock_global_route {*}$args]]
    }
    set result [uplevel 1 [list ::pvd_stock_global_route {*}$args -resistance_aware]]
    grt::set_resistance_aware 0
    return $result
  }
}
set ::env(SKIP_INCREMENTAL_REPAIR) 1
