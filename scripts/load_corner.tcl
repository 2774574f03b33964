# Functional mode at one corner (PVD_CORNER, PVD_ODB, PVD_SRAM_LIBS, PVD_SPEF or PLATFORM_DIR)

set corner $::env(PVD_CORNER)
if { $corner ni {ss_100C_1v60 ff_n40C_1v95} } {
  utl::error FLW 950 "PVD_CORNER is '$corner', expected ss_100C_1v60 or ff_n40C_1v95"
}

# Libraries and design
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if { [llength $::env(PVD_SRAM_LIBS)] == 0 } {
  utl::error FLW 951 "PVD_SRAM_LIBS names no SRAM Liberty view"
}
foreach lib $::env(PVD_SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(PVD_ODB)

set sdc [expr { [info exists ::env(PVD_SDC)] ? $::env(PVD_SDC) : "constraints/func.sdc" }]
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
# The clock nets take the clock layer RC only once the clocks are known, so
# the SDC is read before the estimate.
if { [info exists ::env(PVD_SPEF)] && $::env(PVD_SPEF) ne "" } {
  read_spef $::env(PVD_SPEF)
  set parasitics "SPEF $::env(PVD_SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF given)"
}
sta::find_timing

puts "corner $corner, [file tail $::env(PVD_ODB)], $sdc, parasitics $parasitics"

# Clock edge that a sink captures on, from its setup checks
proc capture_edge { pin } {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found ""
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] eq "setup" } {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $found
}

# Late arrival in ns of a pin's rise or fall, as {clock ns}, one per clock.
# An ideal clock tag or a tag that does not parse stops the report.
proc clock_arrivals { pin edge } {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while { [$paths has_next] } {
    set path [$paths next]
    set tag [$path tag]
    if { ![regexp {^\d+ \S+ [v^]max (\S+) ([v^]) (\(clock (prop|ideal)\))?} $tag -> clock mark clock_tag kind] } {
      $paths finish
      utl::error FLW 952 "[get_full_name $pin]: unparsed arrival tag '$tag'"
    }
    if { $clock_tag eq "" } {
      continue
    }
    if { $kind ne "prop" } {
      $paths finish
      utl::error FLW 953 "[get_full_name $pin]: clock $clock is ideal"
    }
    set source_edge [expr { $mark eq "^" ? "rise" : "fall" }]
    set time [expr { ([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e9 }]
    if { ![dict exists $found $clock] || $time > [dict get $found $clock] } {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}
