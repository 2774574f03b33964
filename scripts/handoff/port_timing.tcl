# Port timing against each port's own clock, in the block or in its model

set side $::env(HANDOFF_SIDE)
if { $side eq "block" } {
  source [file join [file dirname [info script]] load_block.tcl]
} elseif { $side eq "model" } {
  read_liberty $::env(HANDOFF_MODEL_LIB)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design pvd_wrapper
  read_sdc $::env(HANDOFF_WRAPPER_SDC)
  set_propagated_clock [all_clocks]
} else {
  error "HANDOFF_SIDE is '$side', expected block or model"
}

# Own clock of each port, first match wins
set own_clocks {
  {lane_data0* lane_mark0 lane_rst_n0} lane_clk0
  {lane_data1* lane_mark1 lane_rst_n1} lane_clk1
  {lane_data2* lane_mark2 lane_rst_n2} lane_clk2
  {lane_data3* lane_mark3 lane_rst_n3} lane_clk3
  {psel penable pwrite paddr* pwdata* prdata* pready pslverr presetn} pclk
  {*} core_clk
}

proc own_clock { name } {
  foreach {patterns clock} $::own_clocks {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $clock
      }
    }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Zero port delays and no margins
# The model is written without derates and clock uncertainty, so the block
# is measured without them too.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  set clock [own_clock $name]
  set direction [get_property $port direction]
  if { $direction eq "input" } {
    set_input_delay 0 -clock $clock $port
    lappend inputs $port
  } elseif { $direction eq "output" } {
    set_output_delay 0 -clock $clock $port
    lappend outputs $port
  } elseif { $direction ni {power ground} } {
    error "$name has direction $direction"
  }
}

# The block bounds its reset pins with set_max_delay, which hides their
# recovery checks. The model writes the recovery as a setup arc, so the bound
# is taken off here and the hold exception put back as the SDC has it.
if { $side eq "block" } {
  set resets [get_ports {core_rst_n presetn lane_rst_n*}]
  unset_path_exceptions -from $resets
  set_false_path -hold -from $resets
}

sta::find_timing
set table [open $::env(HANDOFF_TABLE) w]
puts $table "port\titem\tclock\tns"

# Clock to output from the arrivals at the port
foreach port $outputs {
  set name [get_full_name $port]
  set clock [own_clock $name]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set found {}
  foreach edge {rise fall} {
    foreach side_name {min max} {
      set paths [$vertex path_iterator $edge $side_name]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {^\S+ \S+ [v^](min|max) (\S+) ([v^]) } [$path tag] -> min_max tag_clock mark] } {
          error "$name: unparsed arrival tag '[$path tag]'"
        }
        if { $tag_clock ne $clock } {
          continue
        }
        set source_edge [expr { $mark eq "^" ? "rise" : "fall" }]
        set time [expr { ([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9 }]
        set item c2o_$min_max
        if { ![dict exists $found $item] } {
          dict set found $item $time
        } else {
          dict set found $item [expr { $min_max eq "max" ? max($time, [dict get $found $item]) : min($time, [dict get $found $item]) }]
        }
      }
      $paths finish
    }
  }
  dict for {item time} $found {
    puts $table [format "%s\t%s\t%s\t%.4f" $name $item $clock $time]
  }
}

# Setup and hold requirements at each input, against the capturing clock pin
foreach port $inputs {
  set name [get_full_name $port]
  set clock [own_clock $name]
  set found {}
  foreach path_end [find_timing_paths -from $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 1] {
    if { ![$path_end is_check] || [get_name [$path_end target_clk]] ne $clock } {
      continue
    }
    set arrival [$path_end data_arrival_time]
    set margin [$path_end margin]
    set latency [$path_end target_clk_delay]
    if { [$path_end check_role] in {setup recovery} } {
      set item setup
      set time [expr { ($arrival + $margin - $latency) * 1e9 }]
    } else {
      set item hold
      set time [expr { ($latency + $margin - $arrival) * 1e9 }]
    }
    if { ![dict exists $found $item] || $time > [dict get $found $item] } {
      dict set found $item $time
    }
  }
  dict for {item time} $found {
    puts $table [format "%s\t%s\t%s\t%.4f" $name $item $clock $time]
  }
}

puts $table "end\t[llength $inputs] inputs\t[llength $outputs] outputs\t-"
close $table
puts "$::env(HANDOFF_TABLE): [llength $inputs] inputs, [llength $outputs] outputs"
