#!/bin/bash
# Loop engine unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/pvd-build/unit_engine}
mkdir -p "$build"

verilator --binary --timing -j 2 --timescale 1ns/1ps -CFLAGS -O1 \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_loop_engine \
    -I"$here" \
    --Mdir "$build/obj" -o tb_loop_engine \
    "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$root/rtl/pvd_sram_256x32.sv" \
    "$root/rtl/pvd_loop_engine.sv" \
    "$here/tb_loop_engine.sv" > "$build/build.log"

"$build/obj/tb_loop_engine" | tee "$build/sim.log"
grep -q '^PASS$' "$build/sim.log"

# the checker must reject a corrupted expectation
if "$build/obj/tb_loop_engine" +corrupt > "$build/corrupt.log"; grep -q '^PASS$' "$build/corrupt.log"; then
    echo "checker did not catch the corrupted expectation"
    exit 1
fi
echo "corrupted expectation rejected"
