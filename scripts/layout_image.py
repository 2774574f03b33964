"""PNG of a placed database: macros, cells, blockages, regions and pins.

Run as: openroad -python -exit scripts/layout_image.py --odb 3_place.odb --png place.png
With --congestion, the global router's congestion report (congestion.rpt)
is drawn on top: each overflowing routing cell in red. With --markers, the
detailed router's violation report (5_route_drc.rpt) is drawn the same way,
each marker grown to 6 um so that it shows at the picture's scale.
The OpenROAD GUI writes no image under Xvfb here, so KLayout draws it.
"""

import argparse
import re

import klayout.db as kdb
import klayout.lay as klay
import odb

LAYERS = {
    "cells": (1, "#3a7bd5", 0),
    "flops": (2, "#e07b39", 0),
    "macros": (3, "#555555", 1),
    "blockages": (4, "#2ca02c", 1),
    "regions": (5, "#d62728", 1),
    "pins": (6, "#000000", 0),
    "core": (7, "#999999", 1),
    "overflow": (8, "#ff0000", 0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--congestion", help="global-route congestion report to draw")
    parser.add_argument("--markers", help="detailed-route violation report to draw")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()

    layout = kdb.Layout()
    layout.dbu = 1.0 / block.getDbUnitsPerMicron()
    top = layout.create_cell("pvd")
    index = {name: layout.layer(number, 0) for name, (number, _, _) in LAYERS.items()}

    def add(name, box):
        top.shapes(index[name]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    add("core", block.getCoreArea())
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            add("macros", inst.getBBox())
        elif master.getType() == "CORE_WELLTAP" or not inst.isPlaced():
            continue
        elif "df" in master.getName():
            add("flops", inst.getBBox())
        else:
            add("cells", inst.getBBox())
    for blockage in block.getBlockages():
        add("blockages", blockage.getBBox())
    for region in block.getRegions():
        for box in region.getBoundaries():
            add("regions", box)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                grown = odb.Rect(box.xMin() - 4000, box.yMin() - 4000, box.xMax() + 4000, box.yMax() + 4000)
                add("pins", grown)

    def add_report(path, grow, what):
        dbu = block.getDbUnitsPerMicron()
        text = open(path).read()
        boxes = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
        if text.count("violation type:") != len(boxes):
            raise SystemExit(f"layout_image: {path}: unparsed entries")
        for box in boxes:
            x0, y0, x1, y1 = (round(float(v) * dbu) for v in box)
            pad = max(0, round(grow * dbu) - min(x1 - x0, y1 - y0)) // 2
            add("overflow", odb.Rect(x0 - pad, y0 - pad, x1 + pad, y1 + pad))
        print(f"{len(boxes)} {what} drawn")

    if args.congestion:
        add_report(args.congestion, 0, "congested routing cells")
    if args.markers:
        add_report(args.markers, 6, "routing markers")

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, (number, color, frame_only) in LAYERS.items():
        props = klay.LayerPropertiesNode()
        props.source = f"{number}/0"
        color_value = 0xFF000000 | int(color[1:], 16)
        props.frame_color = color_value
        props.fill_color = color_value
        props.dither_pattern = 1 if frame_only else 0
        props.width = 2 if frame_only else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    die = block.getDieArea()
    height = int(args.width * die.dy() / die.dx())
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
