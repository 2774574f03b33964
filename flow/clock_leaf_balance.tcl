# Balance between leaf buffers of core_clk

# The region balance lines up the regions' latest arrivals, but inside a
# region the tree builder's leaves still spread by up to 0.9 ns at ss
# (closure-6's trunk: core skew 0.721 ns extracted). Each leaf buffer whose
# registers all arrive well before the latest leaf gets a delay cell in front
# of it, the longest that keeps it below that leaf.

# Dummy loads of the tree builder: buffers and inverters with no output net.
# A leaf that drives some is still a leaf; counted as buffers, they hid 505
# of the 717 leaves of run closure-7's tree from the balance.
proc pvd_dummy_load { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return 0
    }
  }
  return [expr { [$inst findITerm CLK] == "NULL" }]
}

proc pvd_leaf_buffers { net } {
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
    if { $next == "NULL" } {
      continue
    }
    set registers 0
    set buffers 0
    foreach sink [$next getITerms] {
      if { ![$sink isInputSignal] } {
        continue
      }
      if { [[$sink getMTerm] getName] == "CLK" && [[$sink getInst] findITerm GCLK] == "NULL" } {
        incr registers
      } elseif { ![pvd_dummy_load [$sink getInst]] } {
        incr buffers
      }
    }
    # A buffer that also drives buffers would move their subtrees too
    if { $registers > 0 && $buffers == 0 && [[$iterm getMTerm] getName] == "A" } {
      lappend found $inst
    }
    set found [concat $found [pvd_leaf_buffers $next]]
  }
  return $found
}

proc pvd_leaf_late { leaf } {
  set late ""
  foreach sink [[[$leaf findITerm X] getNet] getITerms] {
    if { ![$sink isInputSignal] || [[$sink getMTerm] getName] != "CLK" } {
      continue
    }
    set arrival [get_property [pvd_sta_pin $sink] arrival_max_rise]
    if { $arrival ne "" && $arrival ne "INF" && ($late eq "" || $arrival > $late) } {
      set late $arrival
    }
  }
  return $late
}

proc pvd_free_name { prefix } {
  set block [ord::get_db_block]
  set index 1
  while { [$block findInst $prefix$index] != "NULL" } {
    incr index
  }
  return $prefix$index
}

set leaf_threshold [expr { [info exists ::env(PVD_LEAF_BALANCE)] ? $::env(PVD_LEAF_BALANCE) : 0.2 }]
set leaves {}
foreach hub $hubs {
  set leaves [concat $leaves [pvd_leaf_buffers [[$hub findITerm X] getNet]]]
}
set leaf_target 0
foreach leaf $leaves {
  set leaf_late($leaf) [pvd_leaf_late $leaf]
  if { $leaf_late($leaf) ne "" && $leaf_late($leaf) > $leaf_target } {
    set leaf_target $leaf_late($leaf)
  }
}

# Delay cells in front of a leaf, measured at the leaf with the most room
set probe ""
foreach leaf $leaves {
  if { $leaf_late($leaf) ne "" && ($probe eq "" || $leaf_late($leaf) < $leaf_late($probe)) } {
    set probe $leaf
  }
}
set leaf_shifts {}
if { $probe ne "" && $leaf_target - $leaf_late($probe) > $leaf_threshold } {
  set cell [pvd_delay_cell $probe clock_leaf_probe [lindex $delay_cells 0]]
  foreach master $delay_cells {
    $cell swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    lappend leaf_shifts [list $master [expr { [pvd_leaf_late $probe] - $leaf_late($probe) }]]
  }
  set leaf_input [$probe findITerm A]
  set feed [[$cell findITerm A] getNet]
  set probe_net [$leaf_input getNet]
  $leaf_input disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $probe_net
  $leaf_input connect $feed
  utl::info FLW 978 "Delay cells in front of a leaf at ss: [join [lmap entry $leaf_shifts { format "%s %.3f" \
    [string map {sky130_fd_sc_hd__ ""} [lindex $entry 0]] [lindex $entry 1] }] {, }] ns"
}

set leaf_cells 0
foreach leaf $leaves {
  if { $leaf_late($leaf) eq "" } {
    continue
  }
  set room [expr { $leaf_target + 0.02 - $leaf_late($leaf) }]
  if { $room <= $leaf_threshold } {
    continue
  }
  set chosen ""
  foreach entry $leaf_shifts {
    if { [lindex $entry 1] <= $room && ($chosen eq "" || [lindex $entry 1] > [lindex $chosen 1]) } {
      set chosen $entry
    }
  }
  if { $chosen ne "" } {
    pvd_delay_cell $leaf [pvd_free_name clock_leaf_delay_] [lindex $chosen 0]
    incr leaf_cells
  }
}
estimate_parasitics -placement
set early ""
set late ""
foreach leaf $leaves {
  foreach sink [[[$leaf findITerm X] getNet] getITerms] {
    if { ![$sink isInputSignal] || [[$sink getMTerm] getName] != "CLK" } {
      continue
    }
    set arrival [get_property [pvd_sta_pin $sink] arrival_max_rise]
    if { $arrival eq "" || $arrival eq "INF" } {
      continue
    }
    if { $early eq "" || $arrival < $early } {
      set early $arrival
    }
    if { $late eq "" || $arrival > $late } {
      set late $arrival
    }
  }
}
utl::info FLW 979 [format "%d leaf buffers, %d delay cells in front of them; registers at %.3f to %.3f ns, target %.3f" \
  [llength $leaves] $leaf_cells $early $late $leaf_target]

# Registers hung on a net that also drives buffers
# The tree builder leaves the odd register on an upper net, where it sees
# the clock a stage or two early (u_deskew/fifo_wr_data[61] at 2.609 ns on
# run closure-7's tree, the earliest of all). Each gets a delay cell of its
# own.
proc pvd_stray_registers { net } {
  if { $net == "NULL" } {
    return {}
  }
  set found {}
  set registers {}
  set buffers 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [pvd_dummy_load $inst] } {
      continue
    }
    if { $pin == "A" && [$inst findITerm X] != "NULL" } {
      incr buffers
      set found [concat $found [pvd_stray_registers [[$inst findITerm X] getNet]]]
    } elseif { $pin == "CLK" && [$inst findITerm GCLK] != "NULL" } {
      incr buffers
      set found [concat $found [pvd_stray_registers [[$inst findITerm GCLK] getNet]]]
    } elseif { $pin == "CLK" } {
      lappend registers $iterm
    }
  }
  if { $buffers > 0 } {
    set found [concat $found $registers]
  }
  return $found
}

proc pvd_pin_delay { iterm name master } {
  set block [ord::get_db_block]
  set feed [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $iterm disconnect
  [$cell findITerm A] connect $feed
  [$cell findITerm X] connect $net
  $iterm connect $net
  lassign [[$iterm getInst] getLocation] x y
  $cell setLocation [expr { $x - 6 * [$block getDbUnitsPerMicron] }] $y
  $cell setPlacementStatus PLACED
  return $cell
}

proc pvd_pin_arrival { iterm } {
  return [get_property [pvd_sta_pin $iterm] arrival_max_rise]
}

set strays {}
foreach hub $hubs {
  set strays [concat $strays [pvd_stray_registers [[$hub findITerm X] getNet]]]
}
set stray_probe ""
foreach iterm $strays {
  set stray_late($iterm) [pvd_pin_arrival $iterm]
  if { $stray_probe eq "" || $stray_late($iterm) < $stray_late($stray_probe) } {
    set stray_probe $iterm
  }
}
set stray_shifts {}
if { $stray_probe ne "" && $leaf_target - $stray_late($stray_probe) > $leaf_threshold } {
  set cell [pvd_pin_delay $stray_probe clock_stray_probe [lindex $delay_cells 0]]
  foreach master $delay_cells {
    $cell swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    lappend stray_shifts [list $master [expr { [pvd_pin_arrival $stray_probe] - $stray_late($stray_probe) }]]
  }
  set feed [[$cell findITerm A] getNet]
  set probe_net [$stray_probe getNet]
  $stray_probe disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $probe_net
  $stray_probe connect $feed
  utl::info FLW 997 "Delay cells in front of a register at ss: [join [lmap entry $stray_shifts { format "%s %.3f" \
    [string map {sky130_fd_sc_hd__ ""} [lindex $entry 0]] [lindex $entry 1] }] {, }] ns"
}
set stray_cells 0
foreach iterm $strays {
  set room [expr { $leaf_target + 0.02 - $stray_late($iterm) }]
  if { $room <= $leaf_threshold } {
    continue
  }
  set chosen ""
  foreach entry $stray_shifts {
    if { [lindex $entry 1] <= $room && ($chosen eq "" || [lindex $entry 1] > [lindex $chosen 1]) } {
      set chosen $entry
    }
  }
  if { $chosen ne "" } {
    pvd_pin_delay $iterm [pvd_free_name clock_stray_delay_] [lindex $chosen 0]
    incr stray_cells
  }
}
estimate_parasitics -placement
set stray_early ""
foreach iterm $strays {
  set arrival [pvd_pin_arrival $iterm]
  if { $stray_early eq "" || $arrival < $stray_early } {
    set stray_early $arrival
  }
}
utl::info FLW 998 [format "%d registers on upper tree nets, %d delay cells in front of them; earliest now %s ns" \
  [llength $strays] $stray_cells [expr { $stray_early eq "" ? "-" : [format %.3f $stray_early] }]]
