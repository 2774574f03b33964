#!/usr/bin/env python3
"""The block's GDS: top cell pvd, each SRAM placed and with geometry, no empty cell."""

import argparse
import collections
import csv
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--macros", required=True, help="SRAM instances of the database (macros.tsv)")
    parser.add_argument("--empty-cell", help="clear this cell's shapes as read, which must fail")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    errors = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["pvd"]:
        sys.exit(f"FAIL {args.gds}: top cells {tops}, expected pvd alone")
    top = layout.cell("pvd")

    if args.empty_cell:
        cell = layout.cell(args.empty_cell)
        if cell is None:
            sys.exit(f"FAIL {args.gds}: no cell {args.empty_cell} to clear")
        cell.clear()

    # SRAMs: as many placements as the database has, each with geometry
    with open(args.macros) as stream:
        expected = collections.Counter(row["master"] for row in csv.DictReader(stream, delimiter="\t"))
    if not expected:
        sys.exit(f"FAIL {args.macros}: no SRAM")
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += 1
    for master, count in sorted(expected.items()):
        cell = layout.cell(master)
        if cell is None:
            errors.append(f"no cell {master}")
            continue
        shapes = 0
        for layer in layout.layer_indexes():
            shapes += sum(1 for _ in cell.begin_shapes_rec(layer))
        if placed[master] != count:
            errors.append(f"{master}: {placed[master]} placements, the database has {count}")
        if shapes == 0:
            errors.append(f"{master} has no geometry")
        print(f"{master}: {placed[master]} placed, {shapes} shapes, "
              f"{cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um")

    # Every cell that is used has something in it
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells() > 0]
    for name in empty:
        errors.append(f"cell {name} is empty")

    print(f"{args.gds}: {layout.cells()} cells, top {top.dbbox()}")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(1)
    print("PASS GDS")


if __name__ == "__main__":
    main()
