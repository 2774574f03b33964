# ECO procedures shared by the repair and report sessions

# No padding at the cache corner on the routed database (cell_padding.tcl,
# which pre_global_route.tcl sources): its cells were legalized before
# routing, and padding them again failed the placement checks after the
# round's legalizations (run lag-6: DPL-0033 with 57 padding faults in the
# repair session and 103 in the routing session).
set ::pvd_routed_database 1

proc eco_read_db { path } {
  if { ![file exists $path] } {
    utl::error FLW 960 "ECO input $path does not exist"
  }
  read_db $path
}

# Extracted parasitics for each corner of the flow (slow, fast), and a
# placement estimate for every net that has no wire. Those are the nets an
# earlier ECO session changed, whose wires it destroyed, so the SPEF, which
# is extracted before the round, does not describe them. A net driven by a
# tie cell is left without an estimate: the tie cell has no delay arc, and
# in run pacing-1 the estimated net from a new tie cell to an SRAM address
# pin stopped the shift session in the pin's check table lookup (signal 6
# in sta::Table::findValueOrder2).
proc eco_tie_driven { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
      return 1
    }
  }
  return 0
}

proc eco_read_parasitics { } {
  foreach corner $::env(CORNERS) {
    set spef $::env(PVD_ECO_SPEF_[string toupper $corner])
    if { ![file exists $spef] } {
      utl::error FLW 961 "no extracted parasitics for corner $corner: $spef"
    }
    read_spef -corner $corner $spef
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  est::set_parasitics_src placement
  set estimated 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] || [$net getWire] != "NULL"
         || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [eco_tie_driven $net] } {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net == "NULL" } {
      utl::error FLW 962 "net [$net getName] is not in the timing graph"
    }
    est::estimate_parasitic_net $sta_net
    incr estimated
  }
  utl::info FLW 963 "Parasitics estimated for $estimated nets without wires."
}

# Worst setup and hold slack and violating endpoints, one line a corner:
# eco slack LABEL CORNER setup NS COUNT hold NS COUNT
proc eco_report_slack { label } {
  foreach corner $::env(CORNERS) {
    set line "eco slack $label $corner"
    foreach delay {max min} {
      set paths [find_timing_paths -scenes $corner -path_delay $delay -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst [sta::worst_slack_scene [sta::find_scene $corner] $delay]
      append line [format " %s %.3f %d" \
        [expr { $delay eq "max" ? "setup" : "hold" }] [sta::time_sta_ui $worst] [llength $paths]]
    }
    puts $line
  }
}

# Antenna diodes
# How many diodes: the kit's side-area rule for met1 to met5 allows 400
# without diffusion, 2,609 at 0.0225 um2 and 400 more per um2 of diffusion
# beyond (ANTENNADIFFSIDEAREARATIO PWL in the technology LEF), and a diode_2
# has 0.4347 um2, so the first diode allows 2,774 and each further one 174
# more. In a probe after run closure-8 the last two nets of three rounds
# stood on met4 at 3,648 against 3,478 and 4,685 against 4,373, one diode
# short each round. A pin gets the diodes that its worst side-area ratio,
# plus 10% for the reroute, needs against the allowance that it has, at
# least one and at most eight.
proc eco_diodes_needed { partial required } {
  set target [expr { 1.1 * $partial }]
  if { $required < 2609 } {
    set count [expr { 1 + max(0, int(ceil(($target - 2773.9) / 173.9))) }]
  } else {
    set count [expr { max(1, int(ceil(($target - $required) / 173.9))) }]
  }
  return [expr { min($count, 8) }]
}

# Cell and macro pins over an antenna ratio in the routed wires, from the
# antenna check's report (written to REPORT): a dict of pin name to
# {net name, diodes needed}
proc eco_antenna_pins { report } {
  file delete $report
  set violating [dict create]
  set violating_nets [dict create]
  set count [check_antennas -report_file $report]
  if { $count > 0 } {
    # Net:, Pin:, Partial area ratio: and Required ratio: ... (VIOLATED)
    set file [open $report]
    set net_name ""
    set pin_name ""
    set partial ""
    while { [gets $file line] >= 0 } {
      if { [regexp {^Net: (\S+)} $line -> name] } {
        set net_name $name
      } elseif { [regexp {^\s+Pin:\s+(\S+) \(} $line -> name] } {
        set pin_name $name
      } elseif { [regexp {^\s+Partial area ratio:\s+([0-9.]+)\s*$} $line -> value] } {
        set partial $value
      } elseif { [string match "*(VIOLATED)*" $line] } {
        if { $net_name eq "" || $pin_name eq "" || $partial eq ""
             || ![regexp {Required ratio:\s+([0-9.]+) \(([\w ]+) area\)} $line -> required kind] } {
          utl::error FLW 905 "unparsed antenna report line: $line"
        }
        set count_here 1
        if { $kind eq "Side" } {
          set count_here [eco_diodes_needed $partial $required]
        }
        if { ![dict exists $violating $pin_name]
             || [lindex [dict get $violating $pin_name] 1] < $count_here } {
          dict set violating $pin_name [list $net_name $count_here]
        }
        dict set violating_nets $net_name 1
      }
    }
    close $file
  }
  if { [dict size $violating_nets] != $count } {
    utl::error FLW 908 "antenna check found $count nets, its report names [dict size $violating_nets]"
  }
  return $violating
}

# Diodes for VIOLATING (eco_antenna_pins) at each cell pin's cell, on the net
# that the pin is on now, placed for the legalization that follows; macro
# pins are skipped. With ESTIMATE, each such net's parasitics are estimated
# again. Returns the nets that got diodes.
proc eco_place_diodes { violating label estimate } {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set diodes 0
  set nets {}
  dict for {pin_name entry} $violating {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      utl::error FLW 906 "antenna report names $pin_name, not in the design"
    }
    set iterm [$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]]
    if { $iterm == "NULL" } {
      utl::error FLW 906 "antenna report names $pin_name, not in the design"
    }
    set net [$iterm getNet]
    if { [[$inst getMaster] isBlock] || $net == "NULL" } {
      continue
    }
    set index 0
    for { set k 0 } { $k < [lindex $entry 1] } { incr k } {
      while { [$block findInst eco_diode_$index] != "NULL" } {
        incr index
      }
      set diode [odb::dbInst_create $block $diode_master eco_diode_$index]
      [$diode findITerm DIODE] connect $net
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      incr diodes
    }
    if { $estimate } {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    lappend nets $net
  }
  utl::info FLW 907 "$label: $diodes diodes at [dict size $violating] pins over the antenna ratio."
  return $nets
}
