# Gray pointer buses into their synchronizers, one corner per session

source [file join [file dirname [info script]] load_corner.tcl]

# Limits in ns; PVD_GRAY_BITS changes the expected width
set delay_limit 8.0
set skew_limit 1.0
set width 8
if { [info exists ::env(PVD_GRAY_BITS)] } {
  set width $::env(PVD_GRAY_BITS)
}

proc pin_named { cell name } {
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq $name } {
      return $pin
    }
  }
  utl::error FLW 970 "[get_full_name $cell] has no pin $name"
}

proc one_clock { pin } {
  set found [clock_arrivals $pin [capture_edge $pin]]
  if { [dict size $found] != 1 } {
    utl::error FLW 971 "[get_full_name $pin] is reached by [dict size $found] clocks, one expected"
  }
  return $found
}

# Late arrival in ns of a data pin's rise or fall from one clock
proc data_arrival { pin clock } {
  set found ""
  foreach edge {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
    while { [$paths has_next] } {
      set path [$paths next]
      set tag [$path tag]
      if { ![regexp {^\d+ \S+ [v^]max (\S+) ([v^]) (\(clock )?} $tag -> from mark clock_tag] } {
        $paths finish
        utl::error FLW 976 "[get_full_name $pin]: unparsed arrival tag '$tag'"
      }
      if { $from ne $clock || $clock_tag ne "" } {
        continue
      }
      set source_edge [expr { $mark eq "^" ? "rise" : "fall" }]
      set time [expr { ([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9 }]
      if { $found eq "" || $time > $found } {
        set found $time
      }
    }
    $paths finish
  }
  if { $found eq "" } {
    utl::error FLW 977 "[get_full_name $pin] has no arrival from $clock"
  }
  return $found
}

# Capture flops: the first stage of each pointer synchronizer
set buses {}
foreach direction {wr rd} {
  foreach cell [get_cells -hierarchical *u_${direction}_pointer_sync/stage1_q*] {
    set name [get_full_name $cell]
    if { ![regexp "^(.*)/u_${direction}_pointer_sync/stage1_q\\\[(\\d+)\\\]" $name -> buffer bit] } {
      utl::error FLW 972 "$name: no bit index in the name"
    }
    dict lappend buses [list $buffer $direction] [list $bit $cell]
  }
}

# Each bit traced back from the first stage's D pin to its launch flop
set misses 0
set summary {}
puts [format "%-32s %3s %-46s %-9s %8s %8s %-9s %8s %8s" \
  bus bit "launch flop" clock "clock ns" "data ns" capture "clock ns" "D ns"]
foreach key [lsort [dict keys $buses]] {
  lassign $key buffer direction
  set bus "$buffer $direction"
  set bits 0
  set relative {}
  set delays {}
  foreach entry [lsort -integer -index 0 [dict get $buses $key]] {
    lassign $entry bit cell
    set data_pin [pin_named $cell D]
    set capture_pin [pin_named $cell CLK]

    set starts [get_fanin -to $data_pin -startpoints_only -flat]
    if { [llength $starts] != 1 || ![get_property [lindex $starts 0] is_register_clock] } {
      puts "    $bus bit $bit: [llength $starts] startpoints at [get_full_name $data_pin], one flop expected"
      continue
    }
    set launch_pin [lindex $starts 0]
    set launch [get_full_name [get_cells -of_objects $launch_pin]]
    if { [string first "$buffer/" $launch] != 0 } {
      puts "    $bus bit $bit: launched by $launch, outside $buffer"
      continue
    }

    lassign [one_clock $launch_pin] launch_clock launch_arrival
    lassign [one_clock $capture_pin] capture_clock capture_arrival
    set clocks [expr { $direction eq "wr" ? "lane_clk? core_clk" : "core_clk lane_clk?" }]
    if { ![string match $clocks "$launch_clock $capture_clock"] } {
      puts "    $bus bit $bit: from $launch_clock to $capture_clock, expected $clocks"
      continue
    }
    set data_arrival [data_arrival $data_pin $launch_clock]
    set delay [expr { $data_arrival - $launch_arrival }]
    set arrival [expr { $data_arrival - $capture_arrival }]

    incr bits
    lappend relative $arrival
    lappend delays $delay
    set local [string range $launch [string length $buffer/] end]
    puts [format "%-32s %3d %-46s %-9s %8.3f %8.3f %-9s %8.3f %8.3f" \
      $bus $bit $local $launch_clock $launch_arrival $delay $capture_clock $capture_arrival $arrival]
  }

  set result ok
  set worst_delay 0.0
  set skew 0.0
  if { $bits > 0 } {
    set worst_delay [tcl::mathfunc::max {*}$delays]
    set skew [expr { [tcl::mathfunc::max {*}$relative] - [tcl::mathfunc::min {*}$relative] }]
  }
  if { $bits != $width || $worst_delay > $delay_limit || $skew > $skew_limit } {
    set result MISS
  }
  if { $result ne "ok" } {
    incr misses
  }
  lappend summary [format "%-32s %4d %4d %8.3f %6.1f %8.3f %6.1f %6s" \
    $bus $bits $width $worst_delay $delay_limit $skew $skew_limit $result]
}

puts ""
puts [format "%-32s %4s %4s %8s %6s %8s %6s %6s" bus bits want "delay ns" limit "skew ns" limit result]
foreach line $summary {
  puts $line
}
puts "Delay runs from the launch clock pin to the first stage's D pin. Skew is the spread of the D arrivals"
puts "after the capture clock's arrival at each first stage. Late arrivals with the SDC's derates."
if { [dict size $buses] != 8 } {
  incr misses
  puts "[dict size $buses] pointer buses found, 8 expected"
}

if { $misses > 0 } {
  utl::error FLW 974 "Gray pointers at $corner: $misses findings above"
}
utl::info FLW 975 "Gray pointers at $corner: every bus within its limits"
