# Before global routing
source $::env(PVD_FLOW)/cell_padding.tcl

# Routing resources
# The stock 0.2 on every layer leaves met1 pin access crowded beside the
# SRAMs. Less on met1 and met2, where cell pins sit, and little on met3 and
# met4 keeps detailed routing short.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
