# Liberty timing model of the routed block at one corner

source [file join [file dirname [info script]] load_block.tcl]

set out $::env(HANDOFF_LIB)
set library pvd_$corner
write_timing_model -library_name $library -cell_name pvd $out.tmp

# Ports whose arcs start or end at an SRAM
set srams [get_cells -hierarchical * -filter "ref_name =~ sky130_sram_*"]
if { [llength $srams] != 7 } {
  utl::error FLW 972 "[llength $srams] SRAMs found, expected 7"
}
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
set sram_clocks [get_pins -of_objects $srams -filter "name =~ clk*"]
set sram_ports {}
foreach path_end [concat \
    [find_timing_paths -from [all_inputs] -to $sram_inputs -path_delay min_max \
       -group_path_count 10000 -endpoint_path_count 100 -unique_paths_to_endpoint] \
    [find_timing_paths -from $sram_clocks -to [all_outputs] -path_delay min_max \
       -group_path_count 10000]] {
  set path [$path_end path]
  foreach pin [list [$path_end pin] [[$path start_path] pin]] {
    if { [$pin is_top_level_port] } {
      lappend sram_ports [get_full_name $pin]
    }
  }
}
set sram_ports [lsort -unique $sram_ports]

# Header comment
set header "/* Timing model of pvd at $corner in functional mode, written by\n"
append header "   scripts/handoff/write_timing_model.tcl from [file tail $::env(HANDOFF_ODB)],\n"
append header "   [file tail $::env(HANDOFF_SPEF)] and constraints/func.sdc without set_driving_cell.\n"
append header "   The arcs carry no derate and no clock uncertainty, which the top adds.\n"
append header "   Each reset pin has its recovery time as a setup arc. The block's SDC\n"
append header "   bounds these pins with set_max_delay instead, and the top should too.\n"
if { [llength $sram_ports] == 0 } {
  append header "   No port arc starts or ends at an SRAM, so no arc rests on the SRAMs'\n"
  append header "   typical-only Liberty. Their clock pins load the clock tree arcs.\n"
} else {
  append header "   The arcs of these ports start or end at an SRAM and are estimates,\n"
  append header "   because the SRAMs have a typical Liberty view only. The block's SDC\n"
  append header "   derates them by 10%, and this model does not:\n"
  foreach port $sram_ports {
    append header "     $port\n"
  }
}
append header "*/\n"

set in [open $out.tmp]
set body [read $in]
close $in
set stream [open $out w]
puts -nonewline $stream $header$body
close $stream
file delete $out.tmp

puts "$out: [llength [get_ports *]] ports, [llength $sram_ports] with SRAM-based arcs"
