# Macro legality: inside the core, on the placement grid, R0 or MX, no overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_w 460
set row_h 2720
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set bbox [$inst getBBox]
  if { [$inst getOrient] ni {R0 MX} } {
    utl::error FLW 920 "$name has orientation [$inst getOrient], not R0 or MX"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    utl::error FLW 921 "$name is [$inst getPlacementStatus], not placed by the floorplan"
  }
  if { [$bbox xMin] < [$core xMin] || [$bbox yMin] < [$core yMin]
       || [$bbox xMax] > [$core xMax] || [$bbox yMax] > [$core yMax] } {
    utl::error FLW 922 "$name lies outside the core"
  }
  if { ([$bbox xMin] - [$core xMin]) % $site_w != 0 || ([$bbox yMin] - [$core yMin]) % $row_h != 0 } {
    utl::error FLW 923 "$name is off the placement grid"
  }
  foreach other $macros {
    lassign $other other_name x1 y1 x2 y2
    if { [$bbox xMin] < $x2 && $x1 < [$bbox xMax] && [$bbox yMin] < $y2 && $y1 < [$bbox yMax] } {
      utl::error FLW 924 "$name overlaps $other_name"
    }
  }
  lappend macros [list $name [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
}
utl::info FLW 925 "[llength $macros] macros are legal"
