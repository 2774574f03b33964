#!/bin/bash
# Lane front end unit tests
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$here/../../../rtl" && pwd)
build=${BUILD_DIR:-/var/cache/pvd-build/unit_front}
seed=${SEED:-1}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

sources=(
    "$rtl/pvd_sync.sv"
    "$rtl/pvd_reset_sync.sv"
    "$rtl/pvd_lane_rx.sv"
    "$rtl/pvd_elastic_buffer.sv"
    "$rtl/pvd_deskew.sv"
    "$here/tb_front_end.sv"
)

# two-state run
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-SYNCASYNCNET -Wno-ZERODLY \
    --top-module tb_front_end --Mdir "$build/obj_dir" -o tb_front_end \
    "${sources[@]}" > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }
"$build/obj_dir/tb_front_end" +seed="$seed" > "$build/sim.log"
grep -v '^- ' "$build/sim.log"
grep -q '^PASS front end' "$build/sim.log"

# the checker must reject a corrupted word
"$build/obj_dir/tb_front_end" +seed="$seed" +inject_error > "$build/inject.log"
if ! grep -q '^FAIL front end' "$build/inject.log"; then
    echo "FAIL checker accepted a corrupted word"
    exit 1
fi
echo "checker rejects a corrupted word"

# four-state run for unknown values
iverilog -g2012 -s tb_front_end -o "$build/front_end.vvp" "${sources[@]}"
vvp -n "$build/front_end.vvp" +seed="$seed" > "$build/sim_4state.log"
grep -E '^(ERROR|PASS|FAIL)' "$build/sim_4state.log" | sed 's/^/4-state: /' | head -20
grep -q '^PASS front end' "$build/sim_4state.log"

# wrappers on the kit cell models
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s tb_wrappers -o "$build/wrappers.vvp" \
    "$rtl/pvd_clock_mux.sv" "$rtl/pvd_clock_gate.sv" "$rtl/pvd_reset_sync.sv" "$rtl/pvd_sync.sv" \
    "$here/tb_wrappers.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" 2> "$build/wrappers_build.log"
vvp -n "$build/wrappers.vvp" > "$build/wrappers.log"
grep -E '^(ERROR|PASS|FAIL)' "$build/wrappers.log"
grep -q '^PASS wrappers' "$build/wrappers.log"
