# Routed block at one corner, for the views and for the model check

set corner $::env(HANDOFF_CORNER)
set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach path [list $kit_lib $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if { ![file readable $path] } {
    utl::error FLW 970 "$path cannot be read"
  }
}
if { [llength $::env(HANDOFF_SRAM_LIBS)] == 0 } {
  utl::error FLW 971 "HANDOFF_SRAM_LIBS names no SRAM Liberty view"
}

read_liberty $kit_lib
foreach lib $::env(HANDOFF_SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
