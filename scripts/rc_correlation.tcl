# Paths and net parasitics of one estimate or extraction, for scripts/rc_correlation.py
# Run by scripts/rc_correlation.sh, which sets the PVD_* variables.

set source $::env(PVD_RC_SOURCE)
if { $source ni {global_route placement extracted} } {
  utl::error FLW 960 "PVD_RC_SOURCE is '$source'"
}
set out_dir $::env(PVD_RC_OUT)
file mkdir $out_dir

# Corners and design, as the flow loads them
define_corners slow fast
foreach lib $::env(PVD_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(PVD_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(PVD_ODB)
set ::clock_tree_built 1
read_sdc $::env(PVD_SDC)
set_propagated_clock [all_clocks]
set corner [expr { [info exists ::env(PVD_RC_CORNER)] ? $::env(PVD_RC_CORNER) : "slow" }]
if { $corner ni {slow fast} } {
  utl::error FLW 965 "PVD_RC_CORNER is '$corner'"
}
set scene [sta::find_scene $corner]
sta::set_cmd_scene $scene

# Parasitics
# The estimate's own network is written as SPEF (one file a corner) and read
# back after the paths are taken, because the resistance sum sees only
# annotated networks.
set estimate_spef $out_dir/$source.spef
if { $source eq "extracted" } {
  read_spef -corner $corner $::env(PVD_SPEF)
  set rc_file $::env(PVD_SPEF)
} else {
  set rc_file $::env(PVD_RC_TCL)
  # Sourced in a proc, so that the file's own variables stay its own
  proc load_rc { file } {
    source $file
  }
  load_rc $rc_file
  if { $source eq "global_route" } {
    if { ![grt::have_routes] } {
      utl::error FLW 961 "[file tail $::env(PVD_ODB)] holds no global route"
    }
    estimate_parasitics -global_routing -spef_file $estimate_spef
  } else {
    estimate_parasitics -placement -spef_file $estimate_spef
  }
}

set report [open $out_dir/$source.rpt w]
puts $report "source $source"
puts $report "database $::env(PVD_ODB)"
puts $report "parasitics $rc_file"
puts $report "corner $corner"

# Endpoints
if { [info exists ::env(PVD_RC_ENDPOINTS)] && $::env(PVD_RC_ENDPOINTS) ne "" } {
  set stream [open $::env(PVD_RC_ENDPOINTS)]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set targets {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $name]
    }
    if { $pin eq "" } {
      utl::error FLW 962 "endpoint $name is not in [file tail $::env(PVD_ODB)]"
    }
    lappend targets $pin
  }
  set path_ends [find_timing_paths -to $targets -path_delay max -scenes $corner \
    -group_path_count [llength $targets] -endpoint_path_count 1 -sort_by_slack]
} else {
  set count $::env(PVD_RC_PATHS)
  set path_ends [lrange [find_timing_paths -path_delay max -scenes $corner \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack] 0 [expr { $count - 1 }]]
}
if { [llength $path_ends] == 0 } {
  utl::error FLW 963 "no setup path found"
}

proc ns { seconds } {
  return [format %.4f [expr { $seconds * 1e9 }]]
}

# Capture clock arrival, 0 where the check ignores clock latency
proc capture_arrival { path_end } {
  if { [$path_end is_path_delay] || [get_property $path_end endpoint_clock] eq "NULL" } {
    return 0.0
  }
  return [ns [$path_end target_clk_delay]]
}

# Path group as the reports name it
proc path_group { path_end } {
  if { [$path_end is_path_delay] } {
    return "path_delay"
  }
  set clock [get_property $path_end endpoint_clock]
  if { $clock eq "NULL" } {
    return "unclocked"
  }
  if { [$path_end check_role] in {recovery removal} } {
    return "asynchronous"
  }
  return [get_name $clock]
}

# Arrival at the start pin (launch clock and clock-to-output at a register)
proc start_arrival { path_end } {
  set start_path [[$path_end path] start_path]
  if { $start_path eq "NULL" } {
    return 0.0
  }
  return [ns [$start_path arrival]]
}

# Paths and their pins
# Every path end is read before any other query, because a pin query
# updates the search and frees the path ends.
set paths {}
set points {}
set path_nets {}
foreach path_end $path_ends {
  set end [get_full_name [get_property $path_end endpoint]]
  set start [get_property $path_end startpoint]
  lappend paths [list $end [path_group $path_end] \
    [format %.4f [get_property $path_end slack]] \
    [ns [$path_end data_arrival_time]] [ns [$path_end data_required_time]] \
    [capture_arrival $path_end] [get_full_name $start] [start_arrival $path_end]]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr { $net eq "" ? "-" : [get_full_name $net] }]
    lappend points [list $end [get_full_name $pin] [format %.4f [get_property $point arrival]] $net_name]
    if { $net ne "" } {
      dict set path_nets $net_name 1
    }
  }
}

puts $report "== paths"
puts $report "endpoint\tgroup\tslack\tarrival\trequired\tcapture\tstart\tstart_arrival"
foreach path $paths {
  puts $report [join $path \t]
}
puts $report "== end paths [llength $paths]"

puts $report "== points"
puts $report "endpoint\tpin\tarrival\tnet"
foreach point $points {
  puts $report [join $point \t]
}
puts $report "== end points [llength $points]"

# Net parasitics, routed lengths and cuts per layer
if { $source ne "extracted" } {
  set corner_spef $out_dir/${source}_$corner.spef
  read_spef -corner $corner $corner_spef
  file delete $corner_spef {*}[glob -nocomplain $out_dir/${source}_*.spef]
}
set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT" } {
    lappend layers [$layer getNumber] [$layer getName] [$layer getRoutingLevel]
  }
}
set header "net\ttype\ton_path\tfanout\tpin_cap\twire_cap\tres"
foreach {number layer_name level} $layers {
  append header \t$layer_name
}
puts $report "== nets"
puts $report $header
set net_count 0
foreach db_net [[ord::get_db_block] getNets] {
  set type [$db_net getSigType]
  if { $type ni {SIGNAL CLOCK} } {
    continue
  }
  set lengths {}
  if { $source eq "global_route" } {
    set lengths [grt::route_layer_lengths $db_net]
  } elseif { $source eq "extracted" && [$db_net getWire] ne "NULL" } {
    set lengths [drt::route_layer_lengths [$db_net getWire]]
  }
  set name [$db_net getName]
  set net [sta::find_net $name]
  if { $net eq "NULL" || $net eq "" } {
    continue
  }
  set line [list $name [string tolower $type] [dict exists $path_nets $name] \
    [expr { [$db_net getITermCount] + [$db_net getBTermCount] - 1 }] \
    [format %.3f [expr { [$net pin_capacitance $scene max] * 1e15 }]] \
    [format %.3f [expr { [$net wire_capacitance $scene max] * 1e15 }]] \
    [format %.2f [rsz::sum_parasitic_network_resist $net]]]
  foreach {number layer_name level} $layers {
    set value [expr { [llength $lengths] > $number ? [lindex $lengths $number] : 0 }]
    if { $level > 0 } {
      set value [format %.2f [expr { $value / double([$tech getDbUnitsPerMicron]) }]]
    }
    lappend line $value
  }
  puts $report [join $line \t]
  incr net_count
}
puts $report "== end nets $net_count"
close $report
utl::info FLW 964 "$source: [llength $path_ends] paths, $net_count nets in $out_dir/$source.rpt"
