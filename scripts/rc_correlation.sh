#!/usr/bin/env bash
# RC correlation of one run: global-route and placement estimates against sign-off's SPEF
# scripts/rc_correlation.sh FLOW_DIR SPEF_DIR OUT_DIR [RC_TCL]
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 FLOW_DIR SPEF_DIR OUT_DIR [RC_TCL]" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
flow=$1
spef=$2
out=$3
rc_tcl=$(realpath "${4:-$root/flow/set_rc.tcl}")
results=$flow/results/sky130hd/pvd/base
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib
for file in "$results/5_1_grt.odb" "$results/6_final.odb" "$spef/ss_100C_1v60.spef" \
  "$spef/ff_n40C_1v95.spef" "$rc_tcl"; do
  if [ ! -f "$file" ]; then
    echo "rc_correlation: $file not found" >&2
    exit 1
  fi
done
views=$(ls "$flow"/views/*.lib)
export PVD_SLOW_LIBS="$lib/sky130_fd_sc_hd__ss_100C_1v60.lib $views"
export PVD_FAST_LIBS="$lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $views"
export PVD_SDC=$root/constraints/func.sdc
mkdir -p "$out"

# One OpenROAD session: side, corner, output folder, then VAR=value settings
side() {
  local source=$1 corner=$2 dir=$3
  shift 3
  env PVD_RC_SOURCE="$source" PVD_RC_CORNER="$corner" PVD_RC_OUT="$dir" "$@" \
    openroad -no_splash -threads 1 -exit "$root/scripts/rc_correlation.tcl" \
    > "$dir.$source.log" 2>&1 || { echo "rc_correlation: $source $corner failed, see $dir.$source.log" >&2; return 1; }
}

# Both background sessions, failing if either did
both() {
  local status=0
  wait "$1" || status=1
  wait "$2" || status=1
  return $status
}

# Extracted, slow corner first: its worst 300 setup endpoints are the sample
side extracted slow "$out/extracted_slow" PVD_ODB="$results/6_final.odb" \
  PVD_SPEF="$spef/ss_100C_1v60.spef" PVD_RC_PATHS=300
awk '/^== paths/ { found = 1; getline; next } /^== end paths/ { found = 0 } found { print $1 }' \
  "$out/extracted_slow/extracted.rpt" > "$out/endpoints.txt"
export PVD_RC_ENDPOINTS=$out/endpoints.txt

# Estimates on the global-route database, two sessions at a time
side extracted fast "$out/extracted_fast" PVD_ODB="$results/6_final.odb" \
  PVD_SPEF="$spef/ff_n40C_1v95.spef" &
first=$!
side global_route slow "$out/estimate_slow" PVD_ODB="$results/5_1_grt.odb" PVD_RC_TCL="$rc_tcl" &
second=$!
both $first $second
side placement slow "$out/estimate_slow" PVD_ODB="$results/5_1_grt.odb" PVD_RC_TCL="$rc_tcl" &
first=$!
side global_route fast "$out/estimate_fast" PVD_ODB="$results/5_1_grt.odb" PVD_RC_TCL="$rc_tcl" &
second=$!
both $first $second
side placement fast "$out/estimate_fast" PVD_ODB="$results/5_1_grt.odb" PVD_RC_TCL="$rc_tcl"

# Tables
for corner in slow fast; do
  for source in global_route placement; do
    extra=""
    if [ "$source" = global_route ]; then
      extra=--fit
    fi
    python3 "$root/scripts/rc_correlation.py" $extra "$out/estimate_$corner/$source.rpt" \
      "$out/extracted_$corner/extracted.rpt" > "$out/${source}_$corner.txt"
  done
done
echo "rc_correlation: tables in $out"
