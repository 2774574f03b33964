#!/bin/sh
# Proves that the loop engine at the working tree equals the loop engine of
# a reference commit, register for register (yosys equiv_make, equiv_simple,
# equiv_induct), with the descriptor SRAM wrapper cut out as a black box.
# Usage: tests/equiv/engine_restructure.sh [REFERENCE_COMMIT] [ENGINE_FILE]
# The reference defaults to d67a0a4, the last commit before the engine's
# stack flags and pushed words were restructured for timing; ENGINE_FILE
# defaults to rtl/pvd_loop_engine.sv. Exits 0 only when every equivalence
# point is proven; an unproven point, a parse error or a missing tool fails.
set -eu
ref=${1:-d67a0a4}
engine=${2:-rtl/pvd_loop_engine.sv}
root=$(git rev-parse --show-toplevel)
cd "$root"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show "$ref:rtl/pvd_loop_engine.sv" > "$work/gold.sv"
cp "$engine" "$work/gate.sv"
# The SRAM wrapper's ports alone
sed -n '/^module pvd_sram_256x32/,/^);/p' rtl/pvd_sram_256x32.sv > "$work/stub.sv"
echo endmodule >> "$work/stub.sv"
cat > "$work/equiv.ys" <<YS
read_slang $work/gold.sv $work/stub.sv --top pvd_loop_engine
blackbox pvd_sram_256x32
hierarchy -top pvd_loop_engine
proc
opt_clean
rename pvd_loop_engine gold
design -stash gold_design
read_slang $work/gate.sv $work/stub.sv --top pvd_loop_engine
blackbox pvd_sram_256x32
hierarchy -top pvd_loop_engine
proc
opt_clean
rename pvd_loop_engine gate
design -stash gate_design
design -copy-from gold_design -as gold gold
design -copy-from gate_design -as gate gate
blackbox pvd_sram_256x32
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
YS
if yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1; then
  grep -E 'Found [0-9]+ \$equiv cells|are proven' "$work/equiv.log"
  echo "PASS engine equivalent to $ref"
else
  grep -E 'ERROR|Unproven|unproven' "$work/equiv.log" | head -5
  echo "FAIL engine not proven equivalent to $ref"
  exit 1
fi
