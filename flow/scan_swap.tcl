# Swap every flop for its scan twin
# SCE goes to scan_en. Until the chains are stitched, each flop's SCD takes
# its own Q, so a shift holds every flop and no input is left open.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 901 "scan_en port not found"
}
set scan_en [$scan_en_port getNet]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

set swapped 0
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} $master_name -> kind size
  set twin "NULL"
  foreach drive [list $size 2 1] {
    set twin [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if { $twin != "NULL" } {
      break
    }
  }
  if { $twin == "NULL" } {
    utl::error FLW 902 "no scan twin for $master_name ([$inst getName])"
  }

  # pins and nets of the old flop
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_en

  set hold_net "NULL"
  foreach pin {Q Q_N} {
    set iterm [$flop findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
      set hold_net [$iterm getNet]
      break
    }
  }
  if { $hold_net == "NULL" } {
    set hold_net [odb::dbNet_create $block ${name}_scan_hold]
    [$flop findITerm Q] connect $hold_net
  }
  [$flop findITerm SCD] connect $hold_net
  incr swapped
}

utl::info FLW 903 "Swapped $swapped flops for scan flops."

# Scan enable tree
# The resizer stalls on one net of some 12,000 loads, so scan_en gets two
# levels of inverters, 48 flops each in name order, which keeps a unit's
# flops together. Inverters, because the timing-driven placer strips every
# buffer before it starts.
set leaf_master [$db findMaster sky130_fd_sc_hd__inv_4]
set trunk_master [$db findMaster sky130_fd_sc_hd__inv_8]
set loads {}
foreach iterm [$scan_en getITerms] {
  lappend loads [list [[$iterm getInst] getName] $iterm]
}
set loads [lsort -dictionary -index 0 $loads]

proc scan_en_inverter { block master name input } {
  set inst [odb::dbInst_create $block $master $name]
  # Verilog readers refuse an instance named like a net
  set output [odb::dbNet_create $block ${name}_n]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

set leaves {}
for { set first 0 } { $first < [llength $loads] } { incr first 48 } {
  lappend leaves [lrange $loads $first [expr { $first + 47 }]]
}
set trunks 0
set leaf 0
for { set first 0 } { $first < [llength $leaves] } { incr first 16 } {
  set trunk_net [scan_en_inverter $block $trunk_master scan_en_trunk_$trunks $scan_en]
  foreach group [lrange $leaves $first [expr { $first + 15 }]] {
    set leaf_net [scan_en_inverter $block $leaf_master scan_en_leaf_$leaf $trunk_net]
    foreach load $group {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr leaf
  }
  incr trunks
}
utl::info FLW 904 "scan_en drives $trunks trunk and $leaf leaf inverters."
