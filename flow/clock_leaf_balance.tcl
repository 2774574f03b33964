# Balance between leaf buffers of core_clk

# The region balance lines up the regions' latest arrivals, but inside a
# region the tree builder's leaves still spread by up to 0.9 ns at ss
# (closure-6's trunk: core skew 0.721 ns extracted). Each leaf buffer whose
# registers all arrive well before the latest leaf gets a delay cell in front
# of it, the longest that keeps it below that leaf.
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
      } else {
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
  utl::info FLW 991 "Delay cells in front of a leaf at ss: [join [lmap entry $leaf_shifts { format "%s %.3f" \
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
    pvd_delay_cell $leaf clock_leaf_delay_[incr leaf_cells] [lindex $chosen 0]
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
utl::info FLW 992 [format "%d leaf buffers, %d delay cells in front of them; registers at %.3f to %.3f ns, target %.3f" \
  [llength $leaves] $leaf_cells $early $late $leaf_target]
