#!/usr/bin/env python3
"""Feed points at the core-edge ends of every met5 strap, as TOML for [power] sources.

openroad -python -exit scripts/power_sources.py --odb DB
"""

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

core = block.getCoreArea()
edges = (core.xMin() / dbu, core.xMax() / dbu)

lines = []
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"power_sources: no net {name}")
    points = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "met5":
                continue
            if box.getDX() <= box.getDY():
                continue
            y = (box.yMin() + box.yMax()) / 2 / dbu
            for x in (box.xMin() / dbu + 1.0, box.xMax() / dbu - 1.0):
                if min(abs(x - edge) for edge in edges) > 5.0:
                    continue
                points.append(f'["met5", {x:.2f}, {y:.2f}]')
    if not points:
        sys.exit(f"power_sources: {name} has no met5 strap")
    lines.append(f"sources.{name} = [")
    lines.extend(f"    {point}," for point in sorted(set(points)))
    lines.append("]")

print("\n".join(lines))
