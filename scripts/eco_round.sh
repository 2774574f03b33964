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
# figure after the functional repair of the same round (FUNC_LOG).
check_function() {
  local database=$1 name=$2 func_log=$3 repaired checked
  [ -f "$database" ] || fail "no database $database"
  extract "$database" "$name" slow
  session "5_4_eco_$name" 1 eco_report.tcl CORNERS=slow PVD_ECO_MODE=func \
    PVD_ECO_INPUT="$database" PVD_ECO_SDC="$root/constraints/func.sdc" \
    PVD_ECO_SPEF_SLOW="$work/${name}_slow.spef" PVD_ECO_LABEL=func/after-shift
  repaired=$(setup_slack "$func_log" func/repaired) || exit 1
  checked=$(setup_slack "$logs/5_4_eco_$name.log" func/after-shift) || exit 1
  if awk -v a="$checked" -v b="$repaired" 'BEGIN { exit !(a < b - 0.010) }'; then
    fail "functional setup at ss after the shift repair: $checked ns, $repaired ns after the functional repair"
  fi
  echo "functional setup at ss after the shift repair: $checked ns ($repaired ns after the functional repair)"
}

# The check alone, on any database, against the first round's functional
# session
if [ "$1" = --check ]; then
  check_function "$2" check_only "$logs/5_4_eco_func.log"
  exit 0
fi

input=$1
output=$2
[ -f "$input" ] || fail "no routed database $input"
start=$(date +%s)
rounds=${PVD_ECO_ROUNDS:-4}

# One round on a routed database: repair in each mode, route, and the final
# slack of each mode and corner. Round 1 keeps the plain log names, later
# rounds add their number. Its result is $work/${tag}route.odb.
eco_pass() {
  local round=$1 database=$2 spef=$3 suffix="" tag="" no_access attempt
  if [ "$round" -gt 1 ]; then
    suffix=_$round
    tag=r${round}_
  fi

  # Repair, one mode a session, each on parasitics extracted from its input
  session "5_4_eco_func$suffix" "$cores" eco_repair.tcl PVD_ECO_MODE=func PVD_ECO_INPUT="$database" \
    PVD_ECO_OUTPUT="$work/${tag}1_func.odb" PVD_ECO_SDC="$root/constraints/func.sdc" \
    PVD_ECO_SPEF_SLOW="$work/${spef}_slow.spef" PVD_ECO_SPEF_FAST="$work/${spef}_fast.spef"

  extract "$work/${tag}1_func.odb" "${tag}func" slow fast
  session "5_4_eco_shift$suffix" "$cores" eco_repair.tcl PVD_ECO_MODE=shift \
    PVD_ECO_INPUT="$work/${tag}1_func.odb" \
    PVD_ECO_OUTPUT="$work/${tag}2_shift.odb" PVD_ECO_SDC="$root/constraints/shift.sdc" \
    PVD_ECO_SPEF_SLOW="$work/${tag}func_slow.spef" PVD_ECO_SPEF_FAST="$work/${tag}func_fast.spef"

  check_function "$work/${tag}2_shift.odb" "${tag}check" "$logs/5_4_eco_func$suffix.log"

  # Routing, antennas and fill
  # No stock antenna round by default: in run closure-8 the reroute after
  # the first round's 140 diodes stalled at 87 markers after its sixth pass,
  # at two to five minutes a pass (closure-7's came down to 3), and with a
  # ratio margin of 20% (266 diodes) at 261. The antenna nets that the route
  # leaves get their diodes in the next round's functional session, with
  # the unchanged cells locked (eco_repair.tcl).
  # A route session that stops on DRT-1231 is started again, at most twice,
  # with the pins that the error named added to the list that it clears.
  # The list keeps the pins named in the last route log too.
  no_access=$work/no_access_pins.txt
  touch "$no_access"
  for attempt in 1 2 3; do
    { cat "$no_access"
      grep -ho 'Pin [^ ]* does not have access point' "$logs/5_4_eco_route$suffix.log" 2>/dev/null |
        awk '{ print $2 }'; } | sort -u > "$no_access.new" || true
    mv "$no_access.new" "$no_access"
    rm -f "$reports/eco_route_drc.rpt"
    if run_session "5_4_eco_route$suffix" "$cores" eco_route.tcl PVD_ECO_INPUT="$work/${tag}2_shift.odb" \
      PVD_ECO_OUTPUT="$work/${tag}3_route.odb" PVD_ECO_NO_ACCESS_PINS="$no_access" \
      PVD_ECO_ANTENNA_ROUNDS="${PVD_ECO_ANTENNA_ROUNDS:-0}" PVD_ECO_DIODE_PASSES="${PVD_ECO_DIODE_PASSES:-2}"; then
      break
    fi
    if [ "$attempt" = 3 ] || ! grep -q 'DRT-1231' "$logs/5_4_eco_route$suffix.log"; then
      fail "5_4_eco_route$suffix (see $logs/5_4_eco_route$suffix.log)"
    fi
  done

  # Slack after the change, one session per mode and corner
  extract "$work/${tag}3_route.odb" "${tag}final" slow fast
  local commands=()
  for mode in func shift; do
    for corner in slow fast; do
      commands+=("session 5_4_eco_report_${mode}_$corner$suffix 1 eco_report.tcl CORNERS=$corner \
        PVD_ECO_MODE=$mode PVD_ECO_INPUT=$work/${tag}3_route.odb PVD_ECO_SDC=$root/constraints/$mode.sdc \
        PVD_ECO_SPEF_${corner^^}=$work/${tag}final_$corner.spef PVD_ECO_LABEL=$mode/final")
    done
  done
  parallel "${commands[@]}" || fail "final timing report of round $round"

  echo
  echo "ECO round $round, worst slack in ns and violating endpoints (slow ss_100C_1v60, fast ff_n40C_1v95)"
  for mode in func shift; do
    grep -h "^eco slack $mode/before " "$logs/5_4_eco_$mode$suffix.log" ||
      fail "no starting slack of $mode in 5_4_eco_$mode$suffix.log"
    for corner in slow fast; do
      grep -h "^eco slack $mode/final $corner " "$logs/5_4_eco_report_${mode}_$corner$suffix.log" ||
        fail "no final slack of $mode at $corner in round $round"
    done
  done
  local antennas
  antennas=$(grep -h "ANT-0002" "$logs/5_4_eco_route$suffix.log" | tail -n 1) ||
    fail "no antenna check in 5_4_eco_route$suffix.log"
  echo "antennas: $antennas"
  for mode in func shift; do
    grep -h "^eco slew $mode/final slow " "$logs/5_4_eco_report_${mode}_slow$suffix.log" ||
      fail "no slew line of $mode in round $round"
  done
  [ -f "$reports/eco_route_drc.rpt" ] || fail "no marker report $reports/eco_route_drc.rpt"
  echo "routing markers: $(grep -c 'violation type:' "$reports/eco_route_drc.rpt") before the notch patches"
  grep -h "FLW-0982" "$logs/5_4_eco_route$suffix.log" || fail "no notch patch line in 5_4_eco_route$suffix.log"
  cp "$reports/eco_route_drc.rpt" "$reports/eco_route_drc_round$round.rpt"
  cp "$reports/eco_antennas.log" "$reports/eco_antennas_round$round.log"
}

# Worst setup or hold slack over both modes and corners in a round's final
# reports
round_worst() {
  local suffix=$1 values
  values=$(for mode in func shift; do
    for corner in slow fast; do
      awk -v label="$mode/final" -v corner="$corner" \
        '$1 == "eco" && $2 == "slack" && $3 == label && $4 == corner { print $6, $9 }' \
        "$logs/5_4_eco_report_${mode}_$corner$suffix.log"
    done
  done)
  [ "$(echo "$values" | wc -w)" = 8 ] || fail "final slack lines missing in round ${suffix:-1}"
  echo "$values" | tr ' ' '\n' | sort -g | head -n 1
}

# Antenna nets and slew pins (slow corner, both modes) left after a round
round_misses() {
  local suffix=$1 antennas slews
  antennas=$(grep -h "ANT-0002" "$logs/5_4_eco_route$suffix.log" | tail -n 1 |
    sed -n 's/.*Found \([0-9]*\) net violations.*/\1/p')
  [ -n "$antennas" ] || fail "no antenna count in 5_4_eco_route$suffix.log"
  slews=$(for mode in func shift; do
    awk -v label="$mode/final" '$1 == "eco" && $2 == "slew" && $3 == label && $4 == "slow" { print $5 }' \
      "$logs/5_4_eco_report_${mode}_slow$suffix.log"
  done)
  [ "$(echo "$slews" | wc -w)" = 2 ] || fail "slew lines missing in round ${suffix:-1}"
  echo $(( antennas + $(echo "$slews" | sort -n | tail -n 1) ))
}

# Rounds
# The repair estimates the nets that it changes from their placement, and
# their routes can come out longer: in run closure-7 the round's setup
# repair read +0.052 ns and the routed result -0.290 ns, on a net that the
# repair had split. The reroute can also leave new antenna nets, which the
# next round's diodes take. A further round repairs again on the extracted
# result of the last one while the kept result fails setup or hold
# anywhere, or has antenna nets or slew pins left, and its result is kept
# only if it is better than the kept one: fewer antenna nets and slew pins
# with the worst slack still met or not lower, or a higher worst slack
# where it failed, with no more of them. A round that is not kept is still
# the next round's input: in run closure-10 round 2 took the slew pins
# from 47 to 23 and missed setup by 3 ps on the net that it had split, and
# stopping there left round 1's 47 slew pins. A round's input is always
# new, so no round repeats another.
extract "$input" input slow fast
eco_pass 1 "$input" input
result=$work/3_route.odb
last=$result
worst=$(round_worst "")
misses=$(round_misses "")
round=1
kept=1
while [ "$round" -lt "$rounds" ] &&
  awk -v w="$worst" -v m="$misses" 'BEGIN { exit !(w < 0 || m > 0) }'; do
  next=$(( round + 1 ))
  echo "worst slack $worst ns, $misses antenna nets and slew pins kept (round $kept)," \
    "round $next follows on the result of round $round"
  spef=final
  [ "$round" -gt 1 ] && spef=r${round}_final
  if ! ( eco_pass "$next" "$last" "$spef" ); then
    echo "round $next failed, the result of round $kept stands"
    break
  fi
  last=$work/r${next}_3_route.odb
  next_worst=$(round_worst "_$next")
  next_misses=$(round_misses "_$next")
  if awk -v a="$next_worst" -v b="$worst" -v m="$next_misses" -v n="$misses" 'BEGIN {
      fewer = m < n && (a >= 0 || a >= b); higher = b < 0 && a > b && m <= n
      exit !(fewer || higher) }'; then
    result=$work/r${next}_3_route.odb
    worst=$next_worst
    misses=$next_misses
    kept=$next
    echo "round $next kept, worst slack $worst ns, $misses antenna nets and slew pins"
  else
    echo "round $next not kept: worst slack $next_worst ns against $worst ns," \
      "$next_misses antenna nets and slew pins against $misses"
  fi
  round=$next
done

cp "$reports/eco_route_drc_round$kept.rpt" "$reports/eco_route_drc.rpt"
cp "$reports/eco_antennas_round$kept.log" "$reports/eco_antennas.log"
cp "$result" "$output"
echo "ECO done with round $kept kept, worst slack $worst ns, $(( ($(date +%s) - start) / 60 )) min: $output"
