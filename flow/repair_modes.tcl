# Shift hold after the functional repair

# The functional SDC holds test_mode and scan_en by case analysis and stops
# core_clk at the clock muxes' test inputs, so the repair in this session
# never sees a shift path. A child openroad repairs hold with the shift SDC
# on a copy of the database (repair_shift.tcl), and its edits are copied back
# here. Each mode thus has a session of its own, and neither set of
# constraints hides the other's paths.
estimate_parasitics -placement
set func_setup [worst_slack -max]
set func_hold [worst_slack -min]
set func_odb $::env(RESULTS_DIR)/4_1_cts_func.odb
set shift_odb $::env(RESULTS_DIR)/4_1_cts_shift.odb
file delete -force $shift_odb
write_db $func_odb
set ::env(PVD_SHIFT_IN) $func_odb
set ::env(PVD_SHIFT_OUT) $shift_odb
exec $::env(OPENROAD_EXE) -no_splash -exit -threads $::env(NUM_CORES) \
  $::env(PVD_FLOW)/repair_shift.tcl >@ stdout 2>@ stderr

# Edits of the shift repair
# Hold repair adds buffers and nets, resizes and moves cells. Any other edit
# (a cell or net removed, a port moved to another net) stops the stage,
# because it is not copied.
set block [ord::get_db_block]
set shift_db [odb::dbDatabase_create]
odb::read_db $shift_db $shift_odb
set shift_block [[$shift_db getChip] getBlock]

foreach shift_net [$shift_block getNets] {
  if { [$block findNet [$shift_net getName]] == "NULL" } {
    set net [odb::dbNet_create $block [$shift_net getName]]
    $net setSigType [$shift_net getSigType]
  }
}

set added 0
set resized 0
set moved 0
set reconnected 0
foreach shift_inst [$shift_block getInsts] {
  set name [$shift_inst getName]
  set master [[ord::get_db] findMaster [[$shift_inst getMaster] getName]]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [odb::dbInst_create $block $master $name]
    incr added
  } else {
    if { [[$inst getMaster] getName] != [$master getName] } {
      $inst swapMaster $master
      incr resized
    }
    if { [$inst getLocation] != [$shift_inst getLocation]
         || [$inst getOrient] != [$shift_inst getOrient] } {
      incr moved
    }
  }
  $inst setOrient [$shift_inst getOrient]
  $inst setLocation {*}[$shift_inst getLocation]
  $inst setPlacementStatus [$shift_inst getPlacementStatus]
  foreach shift_iterm [$shift_inst getITerms] {
    set iterm [$inst findITerm [[$shift_iterm getMTerm] getName]]
    set shift_net [$shift_iterm getNet]
    set net [$iterm getNet]
    set wanted [expr { $shift_net == "NULL" ? "" : [$shift_net getName] }]
    set present [expr { $net == "NULL" ? "" : [$net getName] }]
    if { $wanted != $present } {
      if { $wanted == "" } {
        $iterm disconnect
      } else {
        $iterm connect [$block findNet $wanted]
      }
      incr reconnected
    }
  }
}

foreach shift_bterm [$shift_block getBTerms] {
  if { [[$shift_bterm getNet] getName] != [[[$block findBTerm [$shift_bterm getName]] getNet] getName] } {
    utl::error FLW 956 "shift repair moved port [$shift_bterm getName] to another net"
  }
}
if { [llength [$block getInsts]] != [llength [$shift_block getInsts]]
     || [llength [$block getNets]] != [llength [$shift_block getNets]] } {
  utl::error FLW 957 "shift repair removed cells or nets\
    ([llength [$shift_block getInsts]] cells, [llength [$shift_block getNets]] nets there,\
    [llength [$block getInsts]] and [llength [$block getNets]] here)"
}
odb::dbDatabase_destroy $shift_db
utl::info FLW 955 "Shift hold repair: $added cells added, $resized resized, $moved moved,\
  $reconnected pins reconnected."

# Functional timing after the shift repair
# Most shift hold buffers sit on the crossings from the APB and lane domains
# into the core, which the functional SDC only bounds by 8 ns. The stage
# stops if they cost functional setup or hold more than 5 ps all the same.
estimate_parasitics -placement
utl::info FLW 958 "Functional worst slack, setup [format %.3f $func_setup] ns before the\
  shift repair and [format %.3f [worst_slack -max]] ns after it, hold\
  [format %.3f $func_hold] and [format %.3f [worst_slack -min]] ns."
if { [worst_slack -max] < $func_setup - 0.005 || [worst_slack -min] < $func_hold - 0.005 } {
  utl::error FLW 959 "The shift hold repair cost functional timing."
}
