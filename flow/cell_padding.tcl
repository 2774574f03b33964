# conb_1 beside some cells breaks npc.2 in the kit's rules
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The north-west corner of the upper-left cache macro, in database units.
# Its port-0 address, control and data pins meet there, beside the decoder.
proc pvd_cache_corner { } {
  set corner {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != "sky130_sram_2kbyte_1rw1r_32x512_8" } {
      continue
    }
    set box [$inst getBBox]
    if { $corner == {} || [$box xMin] < [lindex $corner 0]
         || ([$box xMin] == [lindex $corner 0] && [$box yMax] > [lindex $corner 1]) } {
      set corner [list [$box xMin] [$box yMax]]
    }
  }
  if { $corner == {} } {
    utl::error FLW 914 "no cache SRAM found for its north-west corner"
  }
  return $corner
}

# Pin access at that corner
# In run lag-5 (placement density 0.60) detailed routing kept 1,593 markers
# after pass 12, and 2,103 of the 2,174 in the report after pass 10 lay
# within about 200 um west and east of the corner, 290 um below and 210 um
# above it: met1 and met2 shorts and spacing between decoder nets, 1,211
# of them within 40 um of the corner, where the cells filled only 6% to 57%
# of the area. A placement blockage at 40% over that box moved whole lane
# buffers out of their strip in global placement (a trial with the RTL and
# flow of commit d67a0a4), so the cells that global placement puts there get one free
# site on each side instead, in every legalization; global routing gets
# less of met1 to met3 at the corner itself (pre_global_route.tcl).
proc pvd_pad_cache_corner { sites } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [pvd_cache_corner] cx cy
  set x1 [expr { $cx - 200 * $dbu }]
  set x2 [expr { $cx + 200 * $dbu }]
  set y1 [expr { $cy - 290 * $dbu }]
  set y2 [expr { $cy + 210 * $dbu }]
  set padded 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] != "CORE" || [$inst isFixed] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 } {
      dpl::set_padding_inst $inst $sites $sites
      incr padded
    }
  }
  utl::info FLW 915 "$padded cells at the cache corner padded by $sites sites."
}
if { ![info exists ::pvd_routed_database] } {
  pvd_pad_cache_corner 1
}
