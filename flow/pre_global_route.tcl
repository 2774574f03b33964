# Before global routing
source $::env(PVD_FLOW)/cell_padding.tcl

# Routing resources
# The channels beside the cache macros are full, so global routing gets
# most of met1 and met2 as well as met3 and met4. Higher reductions on met1
# and met2 left the overflow near 4,700, most of it over the macros.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
