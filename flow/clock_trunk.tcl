# core_clk trunk from the pin to the regions of sinks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]

# Settings
# Regions are found by clustering the sinks' positions. With six regions the
# wide north band got a deeper tree, and the regions' arrivals spread over
# 0.88 ns before the balance, against 0.57 ns with eight. A clkbuf_16 at ss
# spends most of its 0.35 to 0.45 ns in the cell, and a millimetre of met3
# adds about 0.1 ns, so the trunk is repeated sparsely.
set region_count [expr { [info exists ::env(PVD_TRUNK_REGIONS)] ? $::env(PVD_TRUNK_REGIONS) : 8 }]
set repeater_distance [expr { 1500 * $dbu }]

# Macro keep-outs
set ::pvd_macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::pvd_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc pvd_clear_of_macros { x y } {
  set halo [expr { 8 * [[ord::get_db_block] getDbUnitsPerMicron] }]
  foreach box $::pvd_macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo } {
      set moves [list \
        [list [expr { $x - ($x0 - $halo) }] [expr { $x0 - $halo }] $y] \
        [list [expr { ($x1 + $halo) - $x }] [expr { $x1 + $halo }] $y] \
        [list [expr { $y - ($y0 - $halo) }] $x [expr { $y0 - $halo }]] \
        [list [expr { ($y1 + $halo) - $y }] $x [expr { $y1 + $halo }]]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc pvd_trunk_buffer { name input_net x y } {
  set block [ord::get_db_block]
  lassign [pvd_clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Point at a given length along the path from one point to another, vertical leg first
proc pvd_along { x0 y0 x1 y1 length } {
  set vertical [expr { abs($y1 - $y0) }]
  if { $length <= $vertical } {
    return [list $x0 [expr { $y0 + ($y1 > $y0 ? $length : -$length) }]]
  }
  set rest [expr { $length - $vertical }]
  return [list [expr { $x0 + ($x1 > $x0 ? $rest : -$rest) }] $y1]
}

# Sinks and clock gates
set sinks {}
set gates {}
foreach iterm [$clock_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  if { [$inst findITerm GCLK] != "NULL" } {
    lappend gates $inst
    continue
  }
  lappend sinks [list $iterm $x $y 1]
}
if { [llength $sinks] < 1000 } {
  utl::error FLW 980 "core_clk has only [llength $sinks] sinks before the trunk"
}

# Centre of the registers, gated ones included
set total_weight 0
set sum_x 0.0
set sum_y 0.0
foreach sink $sinks {
  lassign $sink iterm x y weight
  incr total_weight $weight
  set sum_x [expr { $sum_x + $weight * $x }]
  set sum_y [expr { $sum_y + $weight * $y }]
}
foreach gate $gates {
  lassign [$gate getLocation] x y
  set weight [expr { [llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1 }]
  incr total_weight $weight
  set sum_x [expr { $sum_x + $weight * $x }]
  set sum_y [expr { $sum_y + $weight * $y }]
}
set centre_x [expr { round($sum_x / $total_weight) }]
set centre_y [expr { round($sum_y / $total_weight) }]

# Regions
# Farthest-point seeds, then k-means on Manhattan distance.
set centres {}
set reference [list $centre_x $centre_y]
while { [llength $centres] < $region_count } {
  set best_distance -1
  foreach sink $sinks {
    lassign $sink iterm x y weight
    set nearest ""
    foreach point [concat $centres [list $reference]] {
      set distance [expr { abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest > $best_distance } {
      set best_distance $nearest
      set best [list $x $y]
    }
  }
  lappend centres $best
}

for { set round 0 } { $round < 40 } { incr round } {
  for { set region 0 } { $region < $region_count } { incr region } {
    set members($region) {}
    set weights($region) 0
    set region_x($region) 0.0
    set region_y($region) 0.0
  }
  foreach sink $sinks {
    lassign $sink iterm x y weight
    set nearest ""
    for { set region 0 } { $region < $region_count } { incr region } {
      lassign [lindex $centres $region] cx cy
      set distance [expr { abs($x - $cx) + abs($y - $cy) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
        set chosen $region
      }
    }
    lappend members($chosen) $sink
    incr weights($chosen) $weight
    set region_x($chosen) [expr { $region_x($chosen) + $weight * $x }]
    set region_y($chosen) [expr { $region_y($chosen) + $weight * $y }]
  }
  set moved {}
  for { set region 0 } { $region < $region_count } { incr region } {
    if { $weights($region) == 0 } {
      lappend moved [lindex $centres $region]
      continue
    }
    lappend moved [list [expr { round($region_x($region) / $weights($region)) }] \
                        [expr { round($region_y($region) / $weights($region)) }]]
  }
  if { $moved eq $centres } {
    break
  }
  set centres $moved
}

# Small regions
# The tree builder clusters the sinks of a net only when it has enough of
# them: in run closure-6 the 108 sinks of one region got an H-tree without
# leaf buffers, whose last buffers drove up to 22 registers over 540 um
# (clock-pin slew 287 ps at tt against 150 ps), while every region of 209
# sinks or more got leaf clusters. A region below PVD_TRUNK_MIN_SINKS joins
# the region whose centre is nearest to its own.
set min_sinks [expr { [info exists ::env(PVD_TRUNK_MIN_SINKS)] ? $::env(PVD_TRUNK_MIN_SINKS) : 0 }]
while { 1 } {
  set smallest ""
  for { set region 0 } { $region < $region_count } { incr region } {
    if { $weights($region) > 0 && $weights($region) < $min_sinks
         && ($smallest eq "" || $weights($region) < $weights($smallest)) } {
      set smallest $region
    }
  }
  if { $smallest eq "" } {
    break
  }
  lassign [lindex $centres $smallest] sx sy
  set nearest ""
  for { set region 0 } { $region < $region_count } { incr region } {
    if { $region == $smallest || $weights($region) == 0 } {
      continue
    }
    lassign [lindex $centres $region] cx cy
    set distance [expr { abs($sx - $cx) + abs($sy - $cy) }]
    if { $nearest eq "" || $distance < $nearest } {
      set nearest $distance
      set target $region
    }
  }
  if { $nearest eq "" } {
    break
  }
  utl::info FLW 996 "core_clk region $smallest ($weights($smallest) sinks) joins region $target"
  set members($target) [concat $members($target) $members($smallest)]
  set total [expr { $weights($target) + $weights($smallest) }]
  lassign [lindex $centres $target] cx cy
  set centres [lreplace $centres $target $target [list \
    [expr { round(($cx * $weights($target) + $sx * $weights($smallest)) / double($total)) }] \
    [expr { round(($cy * $weights($target) + $sy * $weights($smallest)) / double($total)) }]]]
  set weights($target) $total
  set members($smallest) {}
  set weights($smallest) 0
}

# Root buffer at the pin
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set pin_y [expr { [$pin_box yMax] + 15 * $dbu }]
set trunk_net [pvd_trunk_buffer clock_trunk_root $clock_net $pin_x $pin_y]

# Trunk to the hub
# The hub is the weighted centre of the sinks, moved out of the macros.
lassign [pvd_clear_of_macros $centre_x $centre_y] hub_x hub_y
set trunk_length [expr { abs($hub_x - $pin_x) + abs($hub_y - $pin_y) }]
set segments [expr { max(1, int(ceil(double($trunk_length) / $repeater_distance))) }]
for { set index 1 } { $index < $segments } { incr index } {
  lassign [pvd_along $pin_x $pin_y $hub_x $hub_y [expr { $trunk_length * $index / $segments }]] x y
  set trunk_net [pvd_trunk_buffer clock_trunk_$index $trunk_net $x $y]
}

# Regions
# Each region gets a buffer at the hub that drives the region's net. The
# tree builder puts its root buffer at the centre of the region's sinks, and
# it moves the net's driver there too unless that is fixed.
set ::pvd_region_nets {}
for { set region 0 } { $region < $region_count } { incr region } {
  if { $weights($region) == 0 } {
    continue
  }
  lassign [lindex $centres $region] cx cy
  set column [expr { [llength $::pvd_region_nets] % 3 }]
  set row [expr { [llength $::pvd_region_nets] / 3 }]
  set region_net [pvd_trunk_buffer clock_hub_$region $trunk_net \
    [expr { $hub_x + $column * 12 * $dbu }] [expr { $hub_y + round($row * 2.72 * $dbu) }]]
  [$block findInst clock_hub_$region] setPlacementStatus FIRM
  foreach sink $members($region) {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $region_net
  }
  lappend ::pvd_region_nets [$region_net getName]
  utl::info FLW 981 [format "core_clk region %d: %d sinks, centre (%.0f, %.0f)" \
    $region [llength $members($region)] [expr { $cx / double($dbu) }] [expr { $cy / double($dbu) }]]
}

# Slices' clock gates
# Each gate is placed at the centre of its registers. Its registers, sorted
# across the slice, are split between clkbuf_16s of up to 16 loads each: one
# buffer for all 32 gave 200 ps of clock-pin slew at tt. A gated register is
# then two stages behind the gate's driver. The gates are driven in groups
# along the slices from the hub.
set gate_group 16
set word_loads 16
set placed {}
set word_buffers 0
foreach gate $gates {
  set word_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$word_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] == 0 } {
    utl::error FLW 984 "[$gate getName] drives no register"
  }
  set loads [lsort -integer -index 1 $loads]
  set parts [expr { int(ceil([llength $loads] / double($word_loads))) }]
  set size [expr { int(ceil([llength $loads] / double($parts))) }]
  set gate_x 0.0
  set gate_y 0.0
  for { set first 0 } { $first < [llength $loads] } { incr first $size } {
    set part [lrange $loads $first [expr { $first + $size - 1 }]]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $part {
      set sum_x [expr { $sum_x + [lindex $load 1] }]
      set sum_y [expr { $sum_y + [lindex $load 2] }]
    }
    set x [expr { round($sum_x / [llength $part]) }]
    set y [expr { round($sum_y / [llength $part]) }]
    set gate_x [expr { $gate_x + $x / double($parts) }]
    set gate_y [expr { $gate_y + $y / double($parts) }]
    set buffer_net [pvd_trunk_buffer clock_word_[incr word_buffers] $word_net $x $y]
    foreach load $part {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $buffer_net
    }
  }
  lassign [pvd_clear_of_macros [expr { round($gate_x) }] [expr { round($gate_y) + round(2.72 * $dbu) }]] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  lappend placed [list $gate $gate_x $gate_y]
}
set placed [lsort -integer -index 2 $placed]
set gate_hub_net [pvd_trunk_buffer clock_hub_gates $trunk_net $hub_x [expr { $hub_y - round(2.72 * $dbu) }]]
set sum_x 0.0
set sum_y 0.0
foreach entry $placed {
  set sum_x [expr { $sum_x + [lindex $entry 1] }]
  set sum_y [expr { $sum_y + [lindex $entry 2] }]
}
set gate_hub_net [pvd_trunk_buffer clock_gates $gate_hub_net \
  [expr { round($sum_x / [llength $placed]) - 24 * $dbu }] [expr { round($sum_y / [llength $placed]) }]]
for { set first 0 } { $first < [llength $placed] } { incr first $gate_group } {
  set group [lrange $placed $first [expr { $first + $gate_group - 1 }]]
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $group {
    set sum_x [expr { $sum_x + [lindex $entry 1] }]
    set sum_y [expr { $sum_y + [lindex $entry 2] }]
  }
  set driver_net [pvd_trunk_buffer clock_gates_[expr { $first / $gate_group }] $gate_hub_net \
    [expr { round($sum_x / [llength $group]) - 12 * $dbu }] [expr { round($sum_y / [llength $group]) }]]
  foreach entry $group {
    set iterm [[lindex $entry 0] findITerm CLK]
    $iterm disconnect
    $iterm connect $driver_net
  }
}
utl::info FLW 985 "[llength $placed] clock gates placed at their registers, driven in groups of $gate_group."

# Nets for the tree builder
# Only the listed nets get a tree: the region nets and the lane and APB
# nets behind the clock muxes.
set names $::pvd_region_nets
foreach inst [$block getInsts] {
  if { [string match "*_clock_mux/u_mux" [$inst getName]] || [$inst getName] == "u_pclk_mux/u_mux" } {
    lappend names [[[$inst findITerm X] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $names " "]}"
utl::info FLW 983 "Tree builder gets [llength $names] nets."
