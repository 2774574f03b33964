# Wire and via RC for the estimates, fitted to sign-off extraction (run rc-1)
# Units are kohm/um and pF/um. The slow corner is fitted to the ss SPEF (max
# rules) and the fast corner to the ff SPEF (min rules) of run signoff-2,
# with scripts/rc_correlation.tcl and .py on its 300 worst setup endpoints.

# Layers, slow corner
# The fit on the path and clock nets gave met1 and met2 1.68 and 1.69
# ohm/um. They are set 8% higher because routed hops of a millimetre or more
# still came out 12% short in wire delay (detours to the far load), and the
# worst slack then fell within 15 ps of sign-off.
set_layer_rc -corner slow -layer li1 -resistance 9.098e-02 -capacitance 1.499e-04
set_layer_rc -corner slow -layer met1 -resistance 1.810e-03 -capacitance 1.923e-04
set_layer_rc -corner slow -layer met2 -resistance 1.830e-03 -capacitance 1.820e-04
set_layer_rc -corner slow -layer met3 -resistance 3.037e-04 -capacitance 2.022e-04
set_layer_rc -corner slow -layer met4 -resistance 2.458e-04 -capacitance 1.967e-04
set_layer_rc -corner slow -layer met5 -resistance 2.416e-05 -capacitance 1.541e-04

# Layers, fast corner
set_layer_rc -corner fast -layer li1 -resistance 5.114e-02 -capacitance 1.499e-04
set_layer_rc -corner fast -layer met1 -resistance 9.980e-04 -capacitance 1.655e-04
set_layer_rc -corner fast -layer met2 -resistance 1.062e-03 -capacitance 1.361e-04
set_layer_rc -corner fast -layer met3 -resistance 1.829e-04 -capacitance 1.720e-04
set_layer_rc -corner fast -layer met4 -resistance 1.434e-04 -capacitance 1.627e-04
set_layer_rc -corner fast -layer met5 -resistance 1.436e-05 -capacitance 1.541e-04

# Vias, as sign-off sets them before extraction
# The platform has about a ninth of this on via3 and a sixtieth on via4.
set_layer_rc -corner slow -via mcon -resistance 9.30e-03
set_layer_rc -corner slow -via via -resistance 4.50e-03
set_layer_rc -corner slow -via via2 -resistance 3.41e-03
set_layer_rc -corner slow -via via3 -resistance 3.41e-03
set_layer_rc -corner slow -via via4 -resistance 0.38e-03
set_layer_rc -corner fast -via mcon -resistance 9.30e-03
set_layer_rc -corner fast -via via -resistance 4.50e-03
set_layer_rc -corner fast -via via2 -resistance 3.41e-03
set_layer_rc -corner fast -via via3 -resistance 3.41e-03
set_layer_rc -corner fast -via via4 -resistance 0.38e-03

# Placement estimate
# One value for every layer, fitted on nets of 300 um and more against their
# Steiner length. The clock value is low because long clock nets run on met3
# and met4.
set_wire_rc -corner slow -signal -resistance 1.61e-03 -capacitance 2.17e-04
set_wire_rc -corner slow -clock -resistance 0.67e-03 -capacitance 2.10e-04
set_wire_rc -corner fast -signal -resistance 1.09e-03 -capacitance 1.79e-04
set_wire_rc -corner fast -clock -resistance 0.50e-03 -capacitance 1.77e-04
