#!/bin/bash
# Stream FIFO and token decoder unit test
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/pvd-build/unit_decoder}
mkdir -p "$build"

verilator --binary --timing -j 2 --timescale 1ns/1ps -CFLAGS -O0 \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_decoder_fifo \
    --Mdir "$build/obj" -o tb_decoder_fifo \
    "$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$root/rtl/pvd_sram_256x32.sv" \
    "$root/rtl/pvd_stream_fifo.sv" \
    "$root/rtl/pvd_token_decoder.sv" \
    "$here/tb_decoder_fifo.sv" > "$build/build.log"

"$build/obj/tb_decoder_fifo" | tee "$build/sim.log"
grep -q '^PASS$' "$build/sim.log"
if ! grep -q '^rule checker rejects' "$build/sim.log"; then
    echo "the window rule checker saw no stream past the rule"
    exit 1
fi

# the checker must reject a corrupted expectation
if "$build/obj/tb_decoder_fifo" +corrupt > "$build/corrupt.log"; grep -q '^PASS$' "$build/corrupt.log"; then
    echo "checker did not catch the corrupted expectation"
    exit 1
fi
echo "corrupted expectation rejected"

# every stream past the window rule must starve the engine
"$build/obj/tb_decoder_fifo" +window_break > "$build/window_break.log" || true
streams=$(grep -c '^rule checker rejects window break' "$build/window_break.log" || true)
starved=$(grep -c '^FAIL [0-9]*: window break.*cycles without a vector$' "$build/window_break.log" || true)
if [ "$streams" -eq 0 ] || [ "$starved" -ne "$streams" ] || grep -q '^PASS$' "$build/window_break.log"; then
    echo "streams past the window rule: $starved of $streams starved the engine"
    exit 1
fi
sed -n 's/^FAIL [0-9]*: \(window break.*\)$/\1, as expected/p' "$build/window_break.log"
