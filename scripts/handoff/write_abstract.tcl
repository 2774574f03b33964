# LEF abstract, netlists and the port list of the routed block

set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
if { ![file readable $odb] } {
  utl::error FLW 973 "$odb cannot be read"
}
read_db $odb
set block [ord::get_db_block]

# LEF abstract
# Occupied layers are covered whole. On met5, which holds only the supply
# straps, abstract_lef.py narrows the cover to the straps.
write_abstract_lef -bloat_occupied_layers $work/pvd_abstract.lef

# Netlists
# The netlist for timing leaves out fill, taps and diodes; the one with
# supply pins keeps every cell for LVS at the top.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP* COVER*} {
      if { [string match $pattern [$master getType]] } {
        lappend physical_only [$master getName]
        break
      }
    }
  }
}
write_verilog -remove_cells $physical_only $out/pvd.v
write_verilog -include_pwr_gnd $out/pvd_pwr.v

# Ports with their pin layers and the die edge each pin touches
set die [$block getDieArea]
set stream [open $work/ports.tsv w]
puts $stream "port\tdirection\tuse\tlayer\tedge"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge inside
      if { [$box xMin] <= [$die xMin] } {
        set edge west
      } elseif { [$box xMax] >= [$die xMax] } {
        set edge east
      } elseif { [$box yMin] <= [$die yMin] } {
        set edge south
      } elseif { [$box yMax] >= [$die yMax] } {
        set edge north
      }
      puts $stream [join [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
        [[$box getTechLayer] getName] $edge] "\t"]
    }
  }
}
close $stream

# SRAM outlines
set stream [open $work/macros.tsv w]
puts $stream "instance\tmaster\tx0\ty0\tx1\ty1"
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $stream [join [list [$inst getName] [[$inst getMaster] getName] \
      [expr { [$box xMin] / double($unit) }] [expr { [$box yMin] / double($unit) }] \
      [expr { [$box xMax] / double($unit) }] [expr { [$box yMax] / double($unit) }]] "\t"]
  }
}
close $stream
puts "$out: pvd.v, pvd_pwr.v; $work: pvd_abstract.lef, ports.tsv, macros.tsv ([llength [$block getBTerms]] ports)"
