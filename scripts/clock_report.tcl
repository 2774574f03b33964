# Clock skew and insertion delay per domain, one corner per session

source [file join [file dirname [info script]] load_corner.tcl]

# Limits in ns; PVD_SKEW_LIMIT tightens the skew limit
set skew_limit 0.6
if { [info exists ::env(PVD_SKEW_LIMIT)] } {
  set skew_limit [expr { min($skew_limit, $::env(PVD_SKEW_LIMIT)) }]
}
set insertion_limits {
  core_clk 3.5 lane_clk0 3.0 lane_clk1 3.0 lane_clk2 3.0 lane_clk3 3.0 pclk -
}

# Sinks: register clock pins and both SRAM clock pins
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set srams [get_cells -hierarchical * -filter "ref_name =~ sky130_sram_*"]
foreach sram $srams {
  foreach name {clk0 clk1} {
    set pin [get_pins -of_objects $sram -filter "name == $name"]
    if { [llength $pin] != 1 } {
      utl::error FLW 960 "[get_full_name $sram] has no pin $name"
    }
    dict set sinks [get_full_name $pin] $pin
  }
}

# Arrival of the capturing edge at every sink
set unclocked {}
set shared 0
dict for {clock limit} $insertion_limits {
  set arrivals($clock) {}
  set sram_sinks($clock) 0
}
dict for {name pin} $sinks {
  set edge [capture_edge $pin]
  if { $edge eq "" } {
    utl::error FLW 961 "$name has no setup check, so its capturing edge is unknown"
  }
  set found [clock_arrivals $pin $edge]
  if { [dict size $found] == 0 } {
    lappend unclocked $name
    continue
  }
  if { [dict size $found] > 1 } {
    incr shared
  }
  set is_sram [string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]
  dict for {clock time} $found {
    if { ![info exists arrivals($clock)] } {
      utl::error FLW 962 "$name is clocked by $clock, which is not a functional domain"
    }
    lappend arrivals($clock) [list $time $name]
    incr sram_sinks($clock) $is_sram
  }
}

# Table
set misses 0
puts [format "%-10s %6s %5s %8s %8s %8s %6s %8s %6s %6s" \
  domain sinks SRAM "port ns" "first ns" "insert ns" limit "skew ns" limit result]
dict for {clock insertion_limit} $insertion_limits {
  set count [llength $arrivals($clock)]
  if { $count == 0 } {
    puts [format "%-10s %6d %5s %8s %8s %8s %6s %8s %6s %6s" $clock 0 - - - - - - - MISS]
    incr misses
    continue
  }
  set sorted [lsort -real -index 0 $arrivals($clock)]
  lassign [lindex $sorted 0] earliest earliest_sink
  lassign [lindex $sorted end] latest latest_sink

  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set port_arrival [dict get [clock_arrivals $source rise] $clock]
  set first [expr { $earliest - $port_arrival }]
  set insertion [expr { $latest - $port_arrival }]
  set skew [expr { $latest - $earliest }]

  set result ok
  if { $skew > $skew_limit || ($insertion_limit ne "-" && $insertion > $insertion_limit) } {
    set result MISS
    incr misses
  }
  puts [format "%-10s %6d %5d %8.3f %8.3f %8.3f %6s %8.3f %6.2f %6s" $clock $count $sram_sinks($clock) \
    $port_arrival $first $insertion $insertion_limit $skew $skew_limit $result]
  puts "    earliest $earliest_sink"
  puts "    latest   $latest_sink"
}

puts "[dict size $sinks] sinks, [llength $srams] SRAMs, $shared reached by more than one clock, [llength $unclocked] unclocked"
puts "Arrivals are late, with the SDC's derates, at each sink's capturing edge. Clock gates are no sinks."
foreach name [lrange $unclocked 0 19] {
  puts "    unclocked $name"
}
if { [llength $unclocked] > 0 } {
  incr misses
}

if { $misses > 0 } {
  utl::error FLW 963 "clock tree at $corner: $misses findings above"
}
utl::info FLW 964 "clock tree at $corner: every domain within its limits"
