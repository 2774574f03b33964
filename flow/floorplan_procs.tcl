# Floorplan helpers for the script that flow/floorplan.py writes

proc under_hierarchy { name hierarchy } {
  set length [string length $hierarchy]
  return [expr {
    [string equal -length $length $name $hierarchy]
    && [string index $name $length] in {/ .}
  }]
}

# SRAM instances of one master under one unit, in name order
proc find_macros { master hierarchy count } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [under_hierarchy [$inst getName] $hierarchy] } {
      lappend found [list [$inst getName] $inst]
    }
  }
  if { [llength $found] != $count } {
    utl::error FLW 910 "expected $count $master under $hierarchy, found [llength $found]"
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Lower left corner in microns, whatever the orientation
proc place_sram { inst x y orient } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  $inst setOrient $orient
  $inst setLocation $x $y
  set bbox [$inst getBBox]
  $inst setLocation [expr { 2 * $x - [$bbox xMin] }] [expr { 2 * $y - [$bbox yMin] }]
  $inst setPlacementStatus FIRM
  utl::info FLW 911 "[$inst getName] at ($x $y) $orient"
}

proc soft_blockage { label x1 y1 x2 y2 } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
    [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]]
  $blockage setSoft
  utl::info FLW 912 "soft blockage over the $label"
}
