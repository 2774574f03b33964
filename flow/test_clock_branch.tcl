# Clock mux test inputs on a branch of their own (post_cts.tcl)
#
# Needs ::pvd_test_clock_pins (pre_cts.tcl) and the built tree.

set block [ord::get_db_block]

# A clkbuf_16 beside the core_clk pin drives the five test inputs. The
# inputs then see core_clk about 1.5 to 2 ns after the pin at ss, and each
# domain's tree adds its own 1.5 to 2.5 ns behind the mux, which puts the
# lane and APB registers within some 0.4 ns of the core registers' mean in
# shift. Joined to the core tree itself instead, the inputs came 0.7 to
# 1.2 ns too late (the tree's west nets arrive late and the wire to the
# mux adds to that), and their wires slowed the trunk nets.
set port [$block findBTerm core_clk]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] pvd_test_clkbuf]
set test_net [odb::dbNet_create $block pvd_test_clk]
$test_net setSigType CLOCK
[$buffer findITerm A] connect [$port getNet]
[$buffer findITerm X] connect $test_net
set pin_box [[lindex [$port getBPins] 0] getBBox]
$buffer setLocation [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 - 8000 }] [expr { [$pin_box yMax] + 15000 }]
$buffer setPlacementStatus PLACED
foreach name $::pvd_test_clock_pins {
  [[$block findInst $name] findITerm A1] connect $test_net
}
# The estimate must follow those edits, or insert_buffer stops (EST-0104).
estimate_parasitics -placement

# Repeaters along the branch
# Unbuffered, the branch ran 3.3 mm from the pin to the lane muxes at the
# west edge and the APB mux above the cache (run closure-5): 1.85 ns of slew
# at ss on the mux inputs and the 60 antenna diodes that the long wire drew,
# 1.22 ns at tt, against 1 ns. repair_clock_nets took it for short (its
# limit here is about 2 mm) and cannot be given one net alone, while a lower
# limit for every clock net would rebuffer the core trunk. Each leg gets a
# clkbuf_16 every PVD_TEST_CLOCK_HOP um along an L-shaped path: the lane
# muxes' leg runs west below the macros and north up the west edge, the
# APB mux's leg north through the channel between the cache macros and west
# above them. A repeater drives the rest of its leg and the muxes beyond it.
# On closure-5's tree, with placement estimates at ss: clkbuf_8 every
# 600 um gave 0.32 to 0.37 ns of slew but the inputs 2.26 to 3.75 ns after
# the pin; clkbuf_16 every 900 um 0.30 to 0.34 ns and 1.86 to 2.71 ns;
# every 1,100 um 0.27 to 0.50 ns and 1.62 to 2.50 ns.
set hop [expr { $::env(PVD_TEST_CLOCK_HOP) * [$block getDbUnitsPerMicron] }]
lassign [$buffer getLocation] ::pvd_root_x ::pvd_root_y
proc pvd_test_leg { net_name pins corner_x corner_y first_x hop label } {
  set root_x $::pvd_root_x
  set root_y $::pvd_root_y
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  # Distance along the path to each mux's point on it
  set leg {}
  foreach pin $pins {
    lassign [[[ord::get_db_block] findInst [file dirname $pin]] getLocation] x y
    if { $first_x } {
      set along [expr { abs($corner_x - $root_x) + abs($y - $root_y) }]
    } else {
      set along [expr { abs($corner_y - $root_y) + abs($x - $root_x) }]
    }
    lappend leg [list $pin $along]
  }
  set leg_x [expr { abs($corner_x - $root_x) }]
  set leg_y [expr { abs($corner_y - $root_y) }]
  set sign_x [expr { $corner_x < $root_x ? -1 : 1 }]
  set sign_y [expr { $corner_y < $root_y ? -1 : 1 }]
  set index 0
  for { set d $hop } { 1 } { set d [expr { $d + $hop }] } {
    set beyond {}
    foreach entry $leg {
      if { [lindex $entry 1] > $d } {
        lappend beyond [lindex $entry 0]
      }
    }
    if { $beyond == {} } {
      break
    }
    if { $first_x } {
      set first $leg_x
    } else {
      set first $leg_y
    }
    set rest [expr { $d - $first }]
    if { $first_x } {
      if { $rest < 0 } {
        set x [expr { $root_x + $sign_x * $d }]; set y $root_y
      } else {
        set x $corner_x; set y [expr { $root_y + $sign_y * $rest }]
      }
    } else {
      if { $rest < 0 } {
        set x $root_x; set y [expr { $root_y + $sign_y * $d }]
      } else {
        set x [expr { $root_x + ($corner_x < $root_x ? -1 : 1) * $rest }]; set y $corner_y
      }
    }
    set name pvd_test_clk_${label}_$index
    # One pattern a call: the mux names hold escaped brackets
    set loads {}
    foreach pin $beyond {
      lappend loads [get_pins $pin]
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $net_name \
      -load_pins $loads -location [list [expr { $x / $units }] [expr { $y / $units }]] \
      -buffer_name $name -net_name $name
    # The command may number the names that it is given
    set net_name [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    [[ord::get_db_block] findNet $net_name] setSigType CLOCK
    incr index
  }
  return $index
}
set lane_pins {}
set apb_pins {}
foreach name $::pvd_test_clock_pins {
  if { [string match *pclk* $name] } {
    lappend apb_pins $name/A1
  } else {
    lappend lane_pins $name/A1
  }
}
# Lane leg: west along the pin's row to the muxes' column, then north
set west_x $::pvd_root_x
foreach pin $lane_pins {
  set west_x [expr { min($west_x, [lindex [[$block findInst [file dirname $pin]] getLocation] 0]) }]
}
set lane_repeaters [pvd_test_leg pvd_test_clk $lane_pins $west_x $::pvd_root_y 1 $hop lane]
# APB leg: north from the pin, then west to the mux
lassign [[$block findInst [file dirname [lindex $apb_pins 0]]] getLocation] apb_x apb_y
set apb_repeaters [pvd_test_leg pvd_test_clk $apb_pins $apb_x $apb_y 0 $hop apb]
utl::info FLW 995 "Test clock branch: $lane_repeaters repeaters to the lane muxes, $apb_repeaters to the APB mux."
detailed_placement
estimate_parasitics -placement
foreach name $::pvd_test_clock_pins {
  utl::info FLW 939 "$name/A1: core_clk at [format %.3f [get_property [get_pins $name/A1] arrival_max_rise]] ns,\
    slew [format %.3f [get_property [get_pins $name/A1] slew_max_rise]] ns"
}
