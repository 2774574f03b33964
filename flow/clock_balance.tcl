# core_clk below the trunk: SRAM clock pins and the balance between regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# Hub buffers were fixed for the tree builder only
foreach inst [$block getInsts] {
  if { [string match clock_hub_* [$inst getName]] } {
    $inst setPlacementStatus PLACED
  }
}

# Clock sinks below a net, through buffers and clock gates
proc pvd_tree_sinks { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set next "NULL"
    if { [[$iterm getMTerm] getName] == "A" && [$inst findITerm X] != "NULL" } {
      set next [[$inst findITerm X] getNet]
    } elseif { [[$iterm getMTerm] getName] == "CLK" && [$inst findITerm GCLK] != "NULL" } {
      set next [[$inst findITerm GCLK] getNet]
    }
    if { $next != "NULL" } {
      set found [concat $found [pvd_tree_sinks $next]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc pvd_sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# SRAM clock pins (taken off in pre_cts.tcl)
# Each pin gets a clkbuf_16 of its own beside it, driven from the net above
# the nearest register's leaf buffer, so that it arrives with the registers
# of that leaf. Joined to a leaf net instead, the pin's load and wire slowed
# the leaf and broke the clock-pin slew limit on its registers (run signoff-2).
set sram_buffers 0
foreach entry $::pvd_sram_clocks {
  lassign $entry sram_name pin registers
  set sram [$block findInst $sram_name]
  set iterm [$sram findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if { !$found } {
    utl::error FLW 986 "$sram_name/$pin has no shape"
  }
  set best ""
  set best_distance 0
  foreach name $registers {
    set register [$block findInst $name]
    if { $register == "NULL" } {
      continue
    }
    lassign [$register getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $register
      set best_distance $distance
    }
  }
  if { $best == "" } {
    utl::error FLW 946 "$sram_name/$pin: no register of its net is left"
  }
  set leaf_driver ""
  foreach other [[[$best findITerm CLK] getNet] getITerms] {
    if { [$other isOutputSignal] } {
      set leaf_driver [$other getInst]
    }
  }
  if { $leaf_driver == "" || [$leaf_driver findITerm A] == "NULL" } {
    utl::error FLW 987 "[$best getName] has no leaf buffer"
  }
  set parent [[$leaf_driver findITerm A] getNet]
  set name clock_sram_[incr sram_buffers]
  lassign [pvd_clear_of_macros $pin_x $pin_y] x y
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 947 "$sram_name/$pin by $name from [$parent getName], beside [$best getName]"
}

# Timing as sign-off sees the tree
# The stage's own SDC, written by the flow, has no derates and no port
# drivers, so the project's SDC is read for the balance.
source $::env(PVD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance between regions
# Each region's tree is built on its own, so the regions' arrivals differ by
# their depth and spread. Every region's latest arrival at the slow corner
# is brought up to the latest region's by a delay cell in front of its hub
# buffer, the longest that stays below it. Lining up the middles of the
# regions' arrivals instead left the insertion delay at 3.60 ns (run
# cts-2). The cells' delays there are measured once, in front of the hub
# with the largest gap, and the parasitics are estimated again after each
# trial:
# swapped in place without that, a clkdlybuf4s50_1 read 0.5 ns where a
# fresh session reads 1.0 ns.
proc pvd_region_window { hub } {
  set arrivals {}
  foreach iterm [pvd_tree_sinks [[$hub findITerm X] getNet]] {
    set arrival [get_property [pvd_sta_pin $iterm] arrival_max_rise]
    if { $arrival ne "" && $arrival ne "INF" } {
      lappend arrivals $arrival
    }
  }
  if { [llength $arrivals] == 0 } {
    utl::error FLW 988 "[$hub getName]: no clocked sink below it"
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

proc pvd_delay_cell { hub name master } {
  set block [ord::get_db_block]
  set hub_input [$hub findITerm A]
  set feed [$hub_input getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $hub_input disconnect
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect $net
  $hub_input connect $net
  lassign [$hub getLocation] x y
  $cell setLocation [expr { $x - 6 * [$block getDbUnitsPerMicron] }] $y
  $cell setPlacementStatus PLACED
  return $cell
}

set hubs {}
foreach inst [$block getInsts] {
  if { [string match clock_hub_* [$inst getName]] } {
    lappend hubs $inst
  }
}
set target 0
foreach hub $hubs {
  lassign [pvd_region_window $hub] early late
  set hub_late($hub) $late
  if { $target < $late } {
    set target $late
  }
}
set probe ""
foreach hub $hubs {
  if { $probe eq "" || $hub_late($hub) < $hub_late($probe) } {
    set probe $hub
  }
}

set delay_cells {
  sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__dlygate4sd1_1
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd3_1
}
set shifts {}
if { $target - $hub_late($probe) > 0.1 } {
  set cell [pvd_delay_cell $probe clock_delay_probe [lindex $delay_cells 0]]
  foreach master $delay_cells {
    $cell swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    lassign [pvd_region_window $probe] early late
    lappend shifts [list $master [expr { $late - $hub_late($probe) }]]
  }
  set hub_input [$probe findITerm A]
  set feed [[$cell findITerm A] getNet]
  set probe_net [$hub_input getNet]
  $hub_input disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $probe_net
  $hub_input connect $feed
  utl::info FLW 990 "Delay cells in front of a hub at ss: [join [lmap entry $shifts { format "%s %.3f" \
    [string map {sky130_fd_sc_hd__ ""} [lindex $entry 0]] [lindex $entry 1] }] {, }] ns"
}

set delay_count 0
foreach hub $hubs {
  set room [expr { $target + 0.02 - $hub_late($hub) }]
  set chosen ""
  foreach entry $shifts {
    if { [lindex $entry 1] <= $room && ($chosen eq "" || [lindex $entry 1] > [lindex $chosen 1]) } {
      set chosen $entry
    }
  }
  if { $chosen ne "" } {
    pvd_delay_cell $hub clock_delay_[incr delay_count] [lindex $chosen 0]
    set hub_cell($hub) [string map {sky130_fd_sc_hd__ ""} [lindex $chosen 0]]
  }
}
estimate_parasitics -placement
foreach hub $hubs {
  lassign [pvd_region_window $hub] early late
  utl::info FLW 989 [format "%s: arrivals %.3f to %.3f ns, latest %.3f before the delay cell (%s), target %.3f" \
    [$hub getName] $early $late $hub_late($hub) \
    [expr { [info exists hub_cell($hub)] ? $hub_cell($hub) : "none" }] $target]
}

source $::env(PVD_FLOW)/clock_leaf_balance.tcl
