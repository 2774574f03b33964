#!/bin/bash
# Register bridge, run control, vector cache and format expander unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/pvd-build/unit_regs}
seed=${SEED:-1}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

# The clock gates run on the kit's functional cell model, and the
# synchronizers on a stand-in that delays a changing bit by a random cycle.
verilator --binary --timing -j 2 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -DFUNCTIONAL -DUNIT_DELAY= --unroll-count 4 \
    --top-module tb_regs_expander \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$build/obj" -o tb_regs_expander \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$root/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$here/pvd_sync_jitter.sv" \
    "$root/rtl/pvd_reset_sync.sv" \
    "$root/rtl/pvd_clock_gate.sv" \
    "$root/rtl/pvd_sram_512x32.sv" \
    "$root/rtl/pvd_vector_cache.sv" \
    "$root/rtl/pvd_waveform_table.sv" \
    "$root/rtl/pvd_format_expander.sv" \
    "$root/rtl/pvd_run_control.sv" \
    "$root/rtl/pvd_apb_regs.sv" \
    "$here/tb_regs_expander.sv" > "$build/build.log"

"$build/obj/tb_regs_expander" +verilator+seed+"$seed" | tee "$build/sim.log"
grep -q '^PASS regs_expander' "$build/sim.log"

# each checker must reject a corrupted expectation
for corrupt in 1 2 3 4; do
    if "$build/obj/tb_regs_expander" +verilator+seed+"$seed" +corrupt=$corrupt > "$build/corrupt$corrupt.log"; \
        grep -q '^PASS' "$build/corrupt$corrupt.log"; then
        echo "corrupted expectation $corrupt was not caught"
        exit 1
    fi
done
echo "corrupted expectations rejected"
