# Scan chains, stitched by location within each clock domain

# ORFS sources this file inside a proc, so the tables that the procs below
# read are made global.
global unit_x unit_y die_size clock_roots

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Scan flops
# Every flop must be a rising-edge scan flop by now. A plain flop or a latch
# outside the clock gates means the swap was skipped or the netlist changed.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__se?df[a-z]*p_[0-9]+$} $master] } {
    lappend flops $inst
  } elseif { [regexp {^sky130_fd_sc_hd__(s?e?df|dl[xr])} $master] } {
    utl::error FLW 911 "[$inst getName] ($master) can't take part in a scan chain"
  }
}
if { [llength $flops] < $chain_count } {
  utl::error FLW 912 "only [llength $flops] scan flops found"
}
foreach inst $flops {
  set outputs {}
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      lappend outputs [$iterm getNet]
    }
  }
  set scan_data [[$inst findITerm SCD] getNet]
  if { $scan_data == "NULL" || [lsearch -exact $outputs $scan_data] < 0 } {
    utl::error FLW 913 "[$inst getName] no longer holds its own output on SCD"
  }
}

# Positions
# With every pin placed by the footprint, ORFS skips the placement before
# this hook, so a coarse placement gives the chain order its cell positions.
# The full placement that follows starts afresh.
set unplaced 0
foreach inst $flops {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  utl::info FLW 914 "$unplaced scan flops unplaced, running a coarse global placement."
  global_placement -density $::env(PLACE_DENSITY) -overflow 0.2 \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Clock domains
# A flop's domain is the clock port at the root of its clock pin, through
# buffers, clock gates and the test clock muxes. Each mux passes its
# functional clock on A0 and the core clock on A1 under test_mode.
proc clock_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_root { net } {
  global clock_roots
  set start [$net getName]
  if { [info exists clock_roots($start)] } {
    return $clock_roots($start)
  }
  set inverted 0
  while { 1 } {
    set ports [$net getBTerms]
    if { [llength $ports] == 1 && [[lindex $ports 0] getIoType] == "INPUT" } {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver [clock_driver $net]
    if { $driver == "NULL" } {
      utl::error FLW 915 "clock net $start can't be traced past [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sky130_fd_sc_hd__(clk)?(buf|dlybuf|dlygate|dlymetal)} $master] } {
      set input A
    } elseif { [regexp {^sky130_fd_sc_hd__(clk)?inv} $master] } {
      set input A
      set inverted [expr { !$inverted }]
    } elseif { [regexp {^sky130_fd_sc_hd__s?dlclkp_} $master] } {
      set input CLK
    } elseif { [regexp {^sky130_fd_sc_hd__mux2_} $master] } {
      set test [[$inst findITerm A1] getNet]
      set select [[$inst findITerm S] getNet]
      if { $test == "NULL" || $select == "NULL" || [clock_root $test] != "core_clk"
          || [clock_root $select] != "test_mode" } {
        utl::error FLW 916 "clock mux [$inst getName] does not pass core_clk under test_mode"
      }
      set input A0
    } else {
      utl::error FLW 917 "clock net $start reaches [$inst getName] ($master), which is no clock cell"
    }
    set net [[$inst findITerm $input] getNet]
    if { $net == "NULL" } {
      utl::error FLW 918 "clock input $input of [$inst getName] is open"
    }
  }
  if { $inverted } {
    utl::error FLW 919 "clock net $start is an inverted $root"
  }
  set clock_roots($start) $root
  return $root
}

foreach inst $flops {
  set clock [[$inst findITerm CLK] getNet]
  if { $clock == "NULL" } {
    utl::error FLW 920 "[$inst getName] has no clock"
  }
  set domain([$inst getName]) [clock_root $clock]
}

# Chain units
# A synchronizer's first stage shifts straight into its own second stage.
# Then the first stage's output, whose settling time sets the MTBF, drives
# only the cell it already drives, and no chain ends on it.
set units {}
set second_stages {}
foreach inst $flops {
  set name [$inst getName]
  if { ![string match *stage1_q* $name] } {
    continue
  }
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "D" && [info exists domain([$load getName])] } {
      lappend next $load
    }
  }
  if { [llength $next] != 1 || $domain([$next getName]) != $domain($name) } {
    utl::error FLW 921 "synchronizer stage $name drives no single second stage in its own domain"
  }
  lappend units [list $inst $next]
  lappend second_stages [$next getName]
}
set first_stages [llength $units]
foreach inst $flops {
  set name [$inst getName]
  if { ![string match *stage1_q* $name] && [lsearch -exact $second_stages $name] < 0 } {
    lappend units [list $inst]
  }
}

set id 0
foreach unit $units {
  set first [lindex $unit 0]
  set box [$first getBBox]
  set unit_flops($id) $unit
  set unit_x($id) [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set unit_y($id) [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  lappend domain_units($domain([$first getName])) $id
  incr id
}

# Order
# Greedy nearest neighbour from the given point, over buckets of 40 um. A
# unit in bucket ring r lies at least (r - 1) buckets away, which ends the
# search.
proc nearest_order { ids x y } {
  global unit_x unit_y
  set size 40.0
  set i_min 1e9
  set i_max -1e9
  set j_min 1e9
  set j_max -1e9
  foreach id $ids {
    set i [expr { int($unit_x($id) / $size) }]
    set j [expr { int($unit_y($id) / $size) }]
    lappend bucket($i,$j) $id
    set i_min [expr { min($i_min, $i) }]
    set i_max [expr { max($i_max, $i) }]
    set j_min [expr { min($j_min, $j) }]
    set j_max [expr { max($j_max, $j) }]
  }

  set order {}
  for { set left [llength $ids] } { $left > 0 } { incr left -1 } {
    set center_i [expr { int($x / $size) }]
    set center_j [expr { int($y / $size) }]
    set reach [expr { max(abs($center_i - $i_min), abs($center_i - $i_max),
      abs($center_j - $j_min), abs($center_j - $j_max)) }]
    set best ""
    set best_distance 0.0
    for { set ring 0 } { $ring <= $reach } { incr ring } {
      if { $best != "" && $best_distance < ($ring - 1) * $size } {
        break
      }
      set keys {}
      for { set i [expr { $center_i - $ring }] } { $i <= $center_i + $ring } { incr i } {
        lappend keys $i,[expr { $center_j - $ring }]
        if { $ring > 0 } {
          lappend keys $i,[expr { $center_j + $ring }]
        }
      }
      for { set j [expr { $center_j - $ring + 1 }] } { $j < $center_j + $ring } { incr j } {
        lappend keys [expr { $center_i - $ring }],$j [expr { $center_i + $ring }],$j
      }
      foreach key $keys {
        if { ![info exists bucket($key)] } {
          continue
        }
        foreach id $bucket($key) {
          set distance [expr { abs($unit_x($id) - $x) + abs($unit_y($id) - $y) }]
          if { $best == "" || $distance < $best_distance } {
            set best $id
            set best_key $key
            set best_distance $distance
          }
        }
      }
    }
    set members [lsearch -all -inline -not -exact $bucket($best_key) $best]
    if { $members == {} } {
      unset bucket($best_key)
    } else {
      set bucket($best_key) $members
    }
    lappend order $best
    set x $unit_x($best)
    set y $unit_y($best)
  }
  return $order
}

# Position along a Hilbert curve over the die, on a grid of 1024 x 1024
proc hilbert_key { x y } {
  global die_size
  set n 1024
  set x [expr { min($n - 1, int($x / $die_size * $n)) }]
  set y [expr { min($n - 1, int($y / $die_size * $n)) }]
  set key 0
  for { set step [expr { $n / 2 }] } { $step > 0 } { set step [expr { $step / 2 }] } {
    set rx [expr { ($x & $step) > 0 }]
    set ry [expr { ($y & $step) > 0 }]
    incr key [expr { $step * $step * ((3 * $rx) ^ $ry) }]
    if { $ry == 0 } {
      if { $rx == 1 } {
        set x [expr { $n - 1 - $x }]
        set y [expr { $n - 1 - $y }]
      }
      lassign [list $y $x] x y
    }
  }
  return $key
}

# Chains
# Each smaller domain gets a chain of its own, which begins with the largest
# domain's flop nearest the scan ports. We start there because functional
# mode bounds a crossing from a scan port to 8 ns, of which the port budget
# takes 6. The largest domain then fills the chain up from the flops nearest
# the smaller domain's last one, so every crossing runs between the largest
# domain and another. The rest of the largest domain is cut into the
# remaining chains along a Hilbert curve, which keeps each chain's area
# compact.
set total [llength $flops]
set port_box [[lindex [[$block findBTerm {scan_in[0]}] getBPins] 0] getBBox]
set port_x [expr { [$port_box xMin] / double($dbu) }]
set port_y [expr { [$port_box yMin] / double($dbu) }]
set die [$block getDieArea]
set die_size [expr { max([$die dx], [$die dy]) / double($dbu) }]

set domains [lsort [array names domain_units]]
set filler [lindex $domains 0]
foreach name $domains {
  if { [llength $domain_units($name)] > [llength $domain_units($filler)] } {
    set filler $name
  }
}
set pool $domain_units($filler)

# Chain ends
# Functional mode times each scan output from its last flop, which drives
# the port as well as its own loads, against the 6 ns output budget. Each
# chain therefore ends on the largest domain's single flop nearest its
# scan_out port, taken out of the pool before the chains are ordered. In
# run lag-3, without this, chain 0 ended on a lane 2 flop 2 mm from
# scan_out[0] and the path missed by 1.29 ns on placement estimates.
set tails {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if { $out_port == "NULL" } {
    utl::error FLW 950 "scan_out\[$index\] not found"
  }
  set out_box [[lindex [$out_port getBPins] 0] getBBox]
  set out_x [expr { ([$out_box xMin] + [$out_box xMax]) / 2.0 / $dbu }]
  set out_y [expr { ([$out_box yMin] + [$out_box yMax]) / 2.0 / $dbu }]
  set best ""
  set best_distance 0.0
  foreach id $pool {
    if { [llength $unit_flops($id)] != 1 } {
      continue
    }
    set distance [expr { abs($unit_x($id) - $out_x) + abs($unit_y($id) - $out_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $id
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 951 "no single flop of $filler left to end chain $index"
  }
  lappend tails $best
  set pool [lsearch -all -inline -not -exact $pool $best]
  utl::info FLW 952 [format "Chain %d ends on %s, %.0f um from scan_out\[%d\]." \
    $index [[lindex $unit_flops($best) 0] getName] $best_distance $index]
}
set tail_count $chain_count

set chains {}
set chain {}
set count 0
set ordered [expr { $total - $tail_count }]
set cut [expr { round(double($ordered) / $chain_count) }]

foreach name $domains {
  if { $name == $filler } {
    continue
  }
  foreach id [nearest_order $domain_units($name) $port_x $port_y] {
    if { $chain == {} && $pool != {} } {
      set ranked [lmap lead $pool {
        list $lead [expr { hypot($unit_x($lead) - $port_x, $unit_y($lead) - $port_y) }]
      }]
      set ranked [lsort -real -index 1 $ranked]
      set lead [lindex $ranked 0 0]
      set pool [lmap item [lrange $ranked 1 end] { lindex $item 0 }]
      lappend chain $lead
      incr count [llength $unit_flops($lead)]
    }
    lappend chain $id
    incr count [llength $unit_flops($id)]
    if { $count >= $cut } {
      lappend chains $chain
      set chain {}
      set cut [expr { round(double($ordered) * ([llength $chains] + 1) / $chain_count) }]
    }
  }
  if { $chain == {} || $pool == {} } {
    continue
  }

  set last [lindex $chain end]
  set ranked [lmap id $pool {
    list $id [expr { hypot($unit_x($id) - $unit_x($last), $unit_y($id) - $unit_y($last)) }]
  }]
  set ranked [lsort -real -index 1 $ranked]
  set fill {}
  set taken 0
  foreach item $ranked {
    if { $count + $taken >= $cut } {
      break
    }
    lappend fill [lindex $item 0]
    incr taken [llength $unit_flops([lindex $item 0])]
  }
  set pool [lmap item [lrange $ranked [llength $fill] end] { lindex $item 0 }]
  lappend chain {*}[nearest_order $fill $unit_x($last) $unit_y($last)]
  incr count $taken
  if { $count >= $cut } {
    lappend chains $chain
    set chain {}
    set cut [expr { round(double($ordered) * ([llength $chains] + 1) / $chain_count) }]
  }
}

set keyed [lmap id $pool { list $id [hilbert_key $unit_x($id) $unit_y($id)] }]
set piece {}
foreach item [lsort -integer -index 1 $keyed] {
  set id [lindex $item 0]
  lappend piece $id
  incr count [llength $unit_flops($id)]
  if { $count >= $cut && [llength $chains] < $chain_count - 1 } {
    lappend chain {*}[nearest_order $piece $port_x $port_y]
    lappend chains $chain
    set chain {}
    set piece {}
    set cut [expr { round(double($ordered) * ([llength $chains] + 1) / $chain_count) }]
  }
}
lappend chain {*}[nearest_order $piece $port_x $port_y]
if { $chain != {} } {
  lappend chains $chain
}
if { [llength $chains] != $chain_count || $count != $ordered } {
  utl::error FLW 922 "$count flops ordered into [llength $chains] chains, expected $ordered into $chain_count"
}
set ended {}
foreach chain $chains tail $tails {
  lappend ended [concat $chain [list $tail]]
}
set chains $ended

# Stitching
# A domain change gets a lockup latch on the launching flop's clock, open
# while that clock is low. The capturing flop then sees the launched bit from
# the falling edge on, which gives half a cycle against skew between the two
# trees and adds no shift cycle.
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

proc output_net { inst } {
  set block [$inst getBlock]
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set descriptions {}
set table {}
set lockup_total 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 923 "scan ports of chain $index not found"
  }
  set source [$scan_in getNet]
  if { $source == "NULL" } {
    utl::error FLW 924 "scan_in\[$index\] is open"
  }
  if { [llength [$source getITerms]] > 0 } {
    utl::error FLW 925 "scan_in\[$index\] already has loads"
  }

  set elements {}
  set previous "NULL"
  set lockups 0
  set length 0
  set wire 0.0
  set x $port_x
  set y $port_y
  set spans {}
  foreach id [lindex $chains $index] {
    foreach inst $unit_flops($id) {
      set name [$inst getName]
      set kind flop
      if { [string match *stage1_q* $name] } {
        set kind sync1
      } elseif { [lsearch -exact $second_stages $name] >= 0 } {
        set kind sync2
      }
      if { $previous != "NULL" && $domain([$previous getName]) != $domain($name) } {
        set launch [$previous getName]
        set lockup_name "scan_lockup_${index}_$lockups"
        set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
        set lockup_net [odb::dbNet_create $block ${lockup_name}_q]
        [$lockup findITerm D] connect $source
        [$lockup findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$lockup findITerm Q] connect $lockup_net
        $lockup setLocation {*}[$previous getLocation]
        $lockup setPlacementStatus PLACED
        lappend elements [list $lockup_name lockup $domain($launch) sky130_fd_sc_hd__dlxtn_1]
        set source $lockup_net
        incr lockups
      }
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $source
      set source [output_net $inst]
      lappend elements [list $name $kind $domain($name) [[$inst getMaster] getName]]

      set box [$inst getBBox]
      set cell_x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set cell_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      set wire [expr { $wire + abs($cell_x - $x) + abs($cell_y - $y) }]
      set x $cell_x
      set y $cell_y

      if { [llength $spans] == 0 || [lindex $spans end-1] != $domain($name) } {
        lappend spans $domain($name) 0
      }
      lset spans end [expr { [lindex $spans end] + 1 }]
      set previous $inst
      incr length
    }
  }
  if { [lindex $elements end 1] == "sync1" } {
    utl::error FLW 926 "chain $index ends on synchronizer stage [lindex $elements end 0]"
  }

  # scan_out, from its tie cell to the last flop
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if { $tie_net != "NULL" } {
    if { [llength [$tie_net getBTerms]] == 0 } {
      set drivers [lmap iterm [$tie_net getITerms] { $iterm getInst }]
      if { [llength $drivers] != 1
          || ![string match sky130_fd_sc_hd__conb_* [[[lindex $drivers 0] getMaster] getName]] } {
        utl::error FLW 927 "scan_out\[$index\] shares its tie net with other pins"
      }
      set tie [lindex $drivers 0]
      odb::dbNet_destroy $tie_net
      set tie_used 0
      foreach iterm [$tie getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
          set tie_used 1
        }
      }
      if { !$tie_used } {
        odb::dbInst_destroy $tie
      }
    }
  }
  $scan_out connect $source
  set port_box [[lindex [$scan_out getBPins] 0] getBBox]
  set wire [expr { $wire + abs([$port_box xMin] / double($dbu) - $x)
    + abs([$port_box yMin] / double($dbu) - $y) }]

  lappend descriptions [list $index $length $lockups $elements]
  set domain_text [join [lmap {name size} $spans { string cat "$name $size" }] ", "]
  lappend table [format "%5d %7d %7d %9.1f  %s" $index $length $lockups [expr { $wire / 1000.0 }] \
    $domain_text]
  incr lockup_total $lockups
}

# Checks
# Every scan flop takes its SCD from the chain, never from its own output.
foreach inst $flops {
  set scan_data [[$inst findITerm SCD] getNet]
  if { $scan_data == [[$inst findITerm Q] getNet] } {
    utl::error FLW 928 "[$inst getName] was left out of the chains"
  }
}
for { set index 0 } { $index < $chain_count } { incr index } {
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    set net [[$block findBTerm $port] getNet]
    if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
      utl::error FLW 929 "$port is open"
    }
  }
}

utl::report "chain  length lockups  wire(mm)  domains"
foreach line $table {
  utl::report $line
}
utl::info FLW 930 "Stitched $total scan flops into $chain_count chains with $lockup_total lockup latches, $first_stages synchronizer pairs kept together."

# Chain description for the shift simulation and chain checks
proc json_string { text } {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set path $::env(RESULTS_DIR)/scan_chains.json
set file [open $path w]
puts $file "{"
puts $file "  \"generator\": \"flow/scan_stitch.tcl\","
puts $file "  \"chains\": \["
set last_chain [expr { [llength $descriptions] - 1 }]
foreach description $descriptions {
  lassign $description index length lockups elements
  puts $file "    {"
  puts $file "      \"index\": $index,"
  puts $file "      \"scan_in\": [json_string "scan_in\[$index\]"],"
  puts $file "      \"scan_out\": [json_string "scan_out\[$index\]"],"
  puts $file "      \"length\": $length,"
  puts $file "      \"lockups\": $lockups,"
  puts $file "      \"elements\": \["
  set last_element [expr { [llength $elements] - 1 }]
  set position 0
  foreach element $elements {
    lassign $element name kind clock master
    set separator [expr { $position == $last_element ? "" : "," }]
    puts $file "        {\"name\": [json_string $name], \"kind\": \"$kind\", \"domain\": \"$clock\", \"master\": \"$master\"}$separator"
    incr position
  }
  puts $file "      \]"
  puts $file "    }[expr { $index == $last_chain ? "" : "," }]"
}
puts $file "  \]"
puts $file "}"
close $file
utl::info FLW 931 "Chain description written to $path."
