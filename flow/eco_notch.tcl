# Same-net notches between routed wires and macro pins

set block [ord::get_db_block]
set encoder [odb::dbWireEncoder]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set patches {}
set places {}

foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getWire] == "NULL" } {
      continue
    }

    # Pin shapes
    set pin_rects {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if { [$layer getType] eq "ROUTING" } {
        lappend pin_rects [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }

    # Wire segments of the net
    set wire_rects {}
    $iterator begin [$net getWire]
    while { [$iterator getNextPath $path] } {
      while { [$iterator getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        if { [$shape isVia] } {
          continue
        }
        lappend wire_rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }

    # Segments facing the pin across a gap below the spacing
    # The router can end a met4 wire with a wrong-way jog 0.19 um below an
    # SRAM output pin (sram_out_110 at dout0[14] of the lower cache macro in
    # run closure-7), which sign-off reads as m4.2. The gap gets a patch as
    # wide as the overlap of segment and pin, so no other edge moves.
    set shapes [concat $pin_rects $wire_rects]
    foreach pin $pin_rects {
      lassign $pin layer pin_x1 pin_y1 pin_x2 pin_y2
      set spacing [$layer getSpacing]
      foreach segment $wire_rects {
        lassign $segment wire_layer x1 y1 x2 y2
        if { $wire_layer ne $layer } {
          continue
        }
        set overlap_x1 [expr { max($x1, $pin_x1) }]
        set overlap_x2 [expr { min($x2, $pin_x2) }]
        set overlap_y1 [expr { max($y1, $pin_y1) }]
        set overlap_y2 [expr { min($y2, $pin_y2) }]
        if { $overlap_x1 < $overlap_x2 && $overlap_y1 > $overlap_y2
             && $overlap_y1 - $overlap_y2 < $spacing } {
          set gap [list $overlap_x1 $overlap_y2 $overlap_x2 $overlap_y1]
        } elseif { $overlap_y1 < $overlap_y2 && $overlap_x1 > $overlap_x2
                   && $overlap_x1 - $overlap_x2 < $spacing } {
          set gap [list $overlap_x2 $overlap_y1 $overlap_x1 $overlap_y2]
        } else {
          continue
        }

        # Gaps that one shape of the net already fills
        lassign $gap gap_x1 gap_y1 gap_x2 gap_y2
        set filled 0
        foreach other $shapes {
          lassign $other other_layer other_x1 other_y1 other_x2 other_y2
          if { $other_layer eq $layer && $other_x1 <= $gap_x1 && $other_y1 <= $gap_y1
               && $other_x2 >= $gap_x2 && $other_y2 >= $gap_y2 } {
            set filled 1
            break
          }
        }
        if { !$filled } {
          lappend patches [list $net $layer {*}$gap]
          lappend places [list $net {*}$pin]
        }
      }
    }
  }
}
set patches [lsort -unique $patches]

# Patches
# Each patch is a path of its own from the centre of its rectangle, the way
# the router writes its own patches, so the rest of the wire is kept as is.
foreach patch $patches {
  lassign $patch net layer x1 y1 x2 y2
  set x [expr { ($x1 + $x2) / 2 }]
  set y [expr { ($y1 + $y2) / 2 }]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr { $x1 - $x }] [expr { $y1 - $y }] [expr { $x2 - $x }] [expr { $y2 - $y }]
  $encoder end
  utl::report [format "notch patch %s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] \
    [$layer getName] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}
utl::info FLW 982 "Notches between wires and macro pins of their own net patched at [llength [lsort -unique $places]] pins ([llength $patches] patches)."

# The router's marker report (eco_route_drc.rpt) was written before the
# patches and still lists the markers that they removed. Sign-off checks the
# final database itself.
