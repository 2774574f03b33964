# Before legalization
source $::env(PVD_FLOW)/cell_padding.tcl
