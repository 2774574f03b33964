# ECO procedures shared by the repair and report sessions

proc eco_read_db { path } {
  if { ![file exists $path] } {
    utl::error FLW 960 "ECO input $path does not exist"
  }
  read_db $path
}

# Extracted parasitics for each corner of the flow (slow, fast), and a
# placement estimate for every net that has no wire. Those are the nets an
# earlier ECO session changed, whose wires it destroyed, so the SPEF, which
# is extracted before the round, does not describe them.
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
         || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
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
