#!/usr/bin/env bash
# ECO round on the routed database (make eco)
#
#   scripts/eco_round.sh INPUT.odb OUTPUT.odb
#   scripts/eco_round.sh --check DATABASE.odb
#
# Environment: FLOW_HOME, PVD_CONFIG (flow/config.mk), PVD_WORK (the flow's
# WORK_HOME), PVD_ECO_CORES (threads of the repair and routing sessions).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$PVD_WORK/eco
logs=$PVD_WORK/logs/sky130hd/pvd/base
reports=$PVD_WORK/reports/sky130hd/pvd/base
cores=${PVD_ECO_CORES:-4}
kit_rules=$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A
mkdir -p "$work"

fail() {
  echo "FAIL $*" >&2
  exit 1
}

# One openroad session in the flow's environment, logged as LOG_DIR/STEM.log
run_session() {
  local stem=$1 threads=$2 script=$3 begin status=0
  shift 3
  begin=$(date +%s)
  make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PVD_CONFIG" \
    WORK_HOME="$PVD_WORK" NUM_CORES="$threads" run RUN_SCRIPT="$root/flow/$script" \
    RUN_LOG_NAME_STEM="$stem" "$@" > /dev/null || status=$?
  echo "eco: $stem $(( $(date +%s) - begin )) s"
  return $status
}

session() {
  run_session "$@" || fail "$1 (see $logs/$1.log)"
}

# Sessions side by side, one thread each; every one must succeed
parallel() {
  local pids=() status=0
  for command in "$@"; do
    eval "$command" &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  return $status
}

# Parasitics of DATABASE at each corner given, as NAME_CORNER.spef
extract() {
  local database=$1 name=$2
  shift 2
  local commands=()
  for corner in "$@"; do
    local rules=$kit_rules.max.calibre
    [ "$corner" = fast ] && rules=$kit_rules.min.calibre
    commands+=("session 5_4_eco_extract_${name}_$corner 1 eco_extract.tcl PVD_ECO_ODB=$database \
      PVD_ECO_RULES=$rules PVD_ECO_SPEF=$work/${name}_$corner.spef")
  done
  parallel "${commands[@]}" || fail "extraction of $database"
}

# Worst setup at the slow corner from a session's "eco slack" line
setup_slack() {
  local log=$1 label=$2 value
  value=$(awk -v label="$label" '$1 == "eco" && $2 == "slack" && $3 == label && $4 == "slow" { print $6 }' "$log")
  [ -n "$value" ] || fail "no slow setup line for $label in $log"
  echo "$value"
}

# Functional setup after the shift repair
# The hold buffers of shift mode sit on paths that functional mode times too,
# so its setup at the slow corner must not fall more than 10 ps below the
# figure after the functional repair.
check_function() {
  local database=$1 name=$2 repaired checked
  [ -f "$database" ] || fail "no database $database"
  extract "$database" "$name" slow
  session "5_4_eco_$name" 1 eco_report.tcl CORNERS=slow PVD_ECO_MODE=func \
    PVD_ECO_INPUT="$database" PVD_ECO_SDC="$root/constraints/func.sdc" \
    PVD_ECO_SPEF_SLOW="$work/${name}_slow.spef" PVD_ECO_LABEL=func/after-shift
  repaired=$(setup_slack "$logs/5_4_eco_func.log" func/repaired) || exit 1
  checked=$(setup_slack "$logs/5_4_eco_$name.log" func/after-shift) || exit 1
  if awk -v a="$checked" -v b="$repaired" 'BEGIN { exit !(a < b - 0.010) }'; then
    fail "functional setup at ss after the shift repair: $checked ns, $repaired ns after the functional repair"
  fi
  echo "functional setup at ss after the shift repair: $checked ns ($repaired ns after the functional repair)"
}

# The check alone, on any database, against the last round's functional
# session
if [ "$1" = --check ]; then
  check_function "$2" check_only
  exit 0
fi

input=$1
output=$2
[ -f "$input" ] || fail "no routed database $input"
start=$(date +%s)

# Repair, one mode a session, each on parasitics extracted from its input
extract "$input" input slow fast
session 5_4_eco_func "$cores" eco_repair.tcl PVD_ECO_MODE=func PVD_ECO_INPUT="$input" \
  PVD_ECO_OUTPUT="$work/1_func.odb" PVD_ECO_SDC="$root/constraints/func.sdc" \
  PVD_ECO_SPEF_SLOW="$work/input_slow.spef" PVD_ECO_SPEF_FAST="$work/input_fast.spef"

extract "$work/1_func.odb" func slow fast
session 5_4_eco_shift "$cores" eco_repair.tcl PVD_ECO_MODE=shift PVD_ECO_INPUT="$work/1_func.odb" \
  PVD_ECO_OUTPUT="$work/2_shift.odb" PVD_ECO_SDC="$root/constraints/shift.sdc" \
  PVD_ECO_SPEF_SLOW="$work/func_slow.spef" PVD_ECO_SPEF_FAST="$work/func_fast.spef"

check_function "$work/2_shift.odb" check

# Routing, antennas and fill
# A route session that stops on DRT-1231 is started again, at most twice,
# with the pins that the error named added to the list that it clears. The
# list keeps the pins named in the last round's route log too.
no_access=$work/no_access_pins.txt
touch "$no_access"
for attempt in 1 2 3; do
  { cat "$no_access"
    grep -ho 'Pin [^ ]* does not have access point' "$logs/5_4_eco_route.log" 2>/dev/null |
      awk '{ print $2 }'; } | sort -u > "$no_access.new" || true
  mv "$no_access.new" "$no_access"
  rm -f "$reports/eco_route_drc.rpt"
  if run_session 5_4_eco_route "$cores" eco_route.tcl PVD_ECO_INPUT="$work/2_shift.odb" \
    PVD_ECO_OUTPUT="$work/3_route.odb" PVD_ECO_NO_ACCESS_PINS="$no_access" \
    PVD_ECO_ANTENNA_ROUNDS="${PVD_ECO_ANTENNA_ROUNDS:-2}"; then
    break
  fi
  if [ "$attempt" = 3 ] || ! grep -q 'DRT-1231' "$logs/5_4_eco_route.log"; then
    fail "5_4_eco_route (see $logs/5_4_eco_route.log)"
  fi
done

# Slack after the change, one session per mode and corner
extract "$work/3_route.odb" final slow fast
commands=()
for mode in func shift; do
  for corner in slow fast; do
    commands+=("session 5_4_eco_report_${mode}_$corner 1 eco_report.tcl CORNERS=$corner \
      PVD_ECO_MODE=$mode PVD_ECO_INPUT=$work/3_route.odb PVD_ECO_SDC=$root/constraints/$mode.sdc \
      PVD_ECO_SPEF_${corner^^}=$work/final_$corner.spef PVD_ECO_LABEL=$mode/final")
  done
done
parallel "${commands[@]}" || fail "final timing report"

echo
echo "ECO round, worst slack in ns and violating endpoints (slow ss_100C_1v60, fast ff_n40C_1v95)"
for mode in func shift; do
  grep -h "^eco slack $mode/before " "$logs/5_4_eco_$mode.log" ||
    fail "no starting slack of $mode in 5_4_eco_$mode.log"
  for corner in slow fast; do
    grep -h "^eco slack $mode/final $corner " "$logs/5_4_eco_report_${mode}_$corner.log" ||
      fail "no final slack of $mode at $corner"
  done
done
antennas=$(grep -h "ANT-0002" "$logs/5_4_eco_route.log" | tail -n 1) ||
  fail "no antenna check in 5_4_eco_route.log"
echo "antennas: $antennas"
[ -f "$reports/eco_route_drc.rpt" ] || fail "no marker report $reports/eco_route_drc.rpt"
echo "routing markers: $(grep -c 'violation type:' "$reports/eco_route_drc.rpt")"
cp "$work/3_route.odb" "$output"
echo "ECO round done in $(( ($(date +%s) - start) / 60 )) min: $output"
