"""Count synthesized cells by unit (openroad -python scripts/count_cells.py --odb 1_synth.odb)."""

import argparse
import collections
import re
import sys

import odb

# Buffers and ties are left out of logic cells, as sign-off counts them.
NOT_LOGIC = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|conb|dlygate|dlymetal)_")


def unit_of(name):
    head = name.replace("\\", "").split("/")[0]
    return re.sub(r"\[\d+\]", "[*]", head)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    logic = collections.Counter()
    buffers = collections.Counter()
    flops = collections.Counter()
    area = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        unit = unit_of(inst.getName()) if "/" in inst.getName() else "(top)"
        name = master.getName()
        if NOT_LOGIC.match(name):
            buffers[unit] += 1
        else:
            logic[unit] += 1
        if re.match(r"sky130_fd_sc_hd__s?e?df", name):
            flops[unit] += 1
        area[unit] += master.getWidth() * master.getHeight() / 1e6

    print(f"{'unit':32s} {'logic':>8s} {'flops':>7s} {'buf/tie':>8s} {'area um2':>10s}")
    for unit in sorted(set(logic) | set(buffers), key=lambda u: -logic[u]):
        print(f"{unit:32s} {logic[unit]:8d} {flops[unit]:7d} {buffers[unit]:8d} {area[unit]:10.0f}")
    print(f"{'total':32s} {sum(logic.values()):8d} {sum(flops.values()):7d} "
          f"{sum(buffers.values()):8d} {sum(area.values()):10.0f}")


if __name__ == "__main__":
    sys.exit(main())
