# Wire length limit of every slew and capacitance repair
# repair_design's own limit here is about 2 mm (RSZ-0058: 2,061 um), so
# the repairs after placement left long nets whose far pins saw the wire's
# RC and the diodes that the antenna repair hung on it: in run closure-5,
# slews up to 1.33 ns at ss against 1 ns on scan-enable and repair-buffer
# nets. The placement repair already used 1,000 um (post_detail_place.tcl);
# with this wrapper every later repair_design call does too, unless it
# names a limit itself.
if { [info commands ::pvd_stock_repair_design] == "" } {
  rename ::repair_design ::pvd_stock_repair_design
  proc ::repair_design { args } {
    if { "-max_wire_length" ni $args } {
      lappend args -max_wire_length 1000
    }
    return [uplevel 1 [list ::pvd_stock_repair_design {*}$args]]
  }
}
