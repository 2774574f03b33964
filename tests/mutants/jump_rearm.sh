#!/bin/sh
# Proves that the seed-1 jump_rearm mutant of the loop engine changes nothing,
# and that the same proof fails on a copy that really drops a bit.
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
HERE="$ROOT/tests/mutants"
WORK=$(mktemp -d)
trap 'rm -rf "$WORK"' EXIT

command -v yosys > /dev/null || { echo "FAIL: yosys not found"; exit 1; }

# copy NAME EXPRESSION: the engine with its jump_rearm line replaced
copy() {
    sed -e "s/^module pvd_loop_engine (/module $1 (/" \
        -e "s/jump_rearm     = jump_rearm | rearm_q\[i\];/jump_rearm     = $2;/" \
        "$ROOT/rtl/pvd_loop_engine.sv" > "$WORK/$1.sv"
    if ! grep -q "3'b011" "$WORK/$1.sv"; then
        echo "FAIL: the jump_rearm line of pvd_loop_engine.sv was not found"
        exit 1
    fi
}

# The flops of both copies are paired by name, so each pair is proved
# from the same state.
prove() {
    yosys -l "$WORK/$1.log" -p "
        read_slang $ROOT/rtl/pvd_loop_engine.sv $WORK/$1.sv $HERE/sram_stub.sv
        proc; opt_clean
        async2sync
        equiv_make pvd_loop_engine $1 equiv
        hierarchy -top equiv
        equiv_simple -seq 1
        equiv_induct
        equiv_status -assert
    " > /dev/null 2>&1
}

# mutant: bit 2 gathered from the levels below level 3 stuck at 0
copy level3 "((i == 3) ? (jump_rearm \& 3'b011) : jump_rearm) | rearm_q[i]"
# the same at every level
copy every "(jump_rearm \& 3'b011) | rearm_q[i]"
# broken: bit 2 of level 3's own count dropped
copy broken "jump_rearm | ((i == 3) ? (rearm_q[i] \& 3'b011) : rearm_q[i])"

status=0
for name in level3 every; do
    if prove $name && grep -q "Equivalence successfully proven" "$WORK/$name.log"; then
        echo "PASS: $name is equivalent"
    else
        echo "FAIL: $name not proved"
        tail -n 5 "$WORK/$name.log"
        status=1
    fi
done
if prove broken; then
    echo "FAIL: the broken copy was proved equivalent"
    status=1
elif grep -q "unproven \$equiv cells" "$WORK/broken.log"; then
    echo "PASS: the broken copy is refused"
else
    echo "FAIL: the broken copy's proof did not run"
    tail -n 5 "$WORK/broken.log"
    status=1
fi
exit $status
