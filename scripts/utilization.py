"""Utilization of a pvd database: standard cells and SRAMs over the core area."""

import argparse
import os
import re
import sys

import odb

# Fill and decap are left out, and well taps and antenna diodes count as cells.
FILL = re.compile(r"sky130_(fd|ef)_sc_hd__(fill|fakediode)_")
DECAP = re.compile(r"sky130_(fd|ef)_sc_hd__(decap|lpflow_decapkapwr)_")
SRAM = re.compile(r"sky130_sram_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--expect", type=float, help="expected utilization, percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="around --expect, percent")
    parser.add_argument("--max", type=float, help="ceiling, percent")
    parser.add_argument("--srams", type=int, default=7, help="SRAM count expected")
    args = parser.parse_args()
    if args.expect is None and args.max is None:
        parser.error("give --expect or --max")

    if not os.path.isfile(args.odb):
        print(f"MISS no database {args.odb}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"MISS {args.odb} holds no design")
        return 1
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu

    area = {"cells": 0.0, "taps": 0.0, "SRAMs": 0.0, "fill": 0.0, "decap": 0.0}
    count = dict.fromkeys(area, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if FILL.match(name) or master.getType() == "CORE_SPACER":
            kind = "fill"
        elif DECAP.match(name):
            kind = "decap"
        elif SRAM.match(name):
            kind = "SRAMs"
        elif master.isBlock():
            print(f"MISS {inst.getName()} is a macro of unknown kind ({name})")
            return 1
        elif master.getType() == "CORE_WELLTAP":
            kind = "taps"
        else:
            kind = "cells"
        area[kind] += master.getWidth() * master.getHeight() / dbu / dbu
        count[kind] += 1

    used = area["cells"] + area["taps"] + area["SRAMs"]
    utilization = 100.0 * used / core_area if core_area > 0 else 0.0

    print(f"{'kind':8s} {'count':>8s} {'area um2':>12s} {'counted':>8s}")
    for kind in area:
        counted = "no" if kind in ("fill", "decap") else "yes"
        print(f"{kind:8s} {count[kind]:8d} {area[kind]:12.0f} {counted:>8s}")
    print(f"core {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um, {core_area:.0f} um2")
    print(f"utilization {utilization:.2f}% of the core in {args.odb}")

    misses = 0
    if count["SRAMs"] != args.srams:
        print(f"MISS {count['SRAMs']} SRAMs, {args.srams} expected")
        misses += 1
    if count["cells"] == 0 or core_area <= 0:
        print("MISS no standard cells or no core area")
        misses += 1
    if args.expect is not None:
        within = abs(utilization - args.expect) <= args.tolerance
        print(f"{'ok  ' if within else 'MISS'} target {args.expect:.1f} +-{args.tolerance:.1f}%")
        misses += not within
    if args.max is not None:
        within = utilization <= args.max
        print(f"{'ok  ' if within else 'MISS'} ceiling {args.max:.1f}%")
        misses += not within
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
