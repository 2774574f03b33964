# After the floorplan: scan flops
source $::env(PVD_FLOW)/scan_swap.tcl
