"""Floorplan of pvd, derived from the synthesized netlist.

Run as: openroad -python -exit flow/floorplan.py --odb 1_synth.odb --out DIR
Writes DIR/outline.mk (die and core), DIR/pins.tcl and DIR/macros.tcl
(macros and channel blockages). A file is rewritten only
when its text changes, so the flow redoes only the stages it feeds.
"""

import argparse
import math
import pathlib
import re
import sys

import odb

SITE_W = 0.46
ROW_H = 2.72
MARGIN_X = 22 * SITE_W
MARGIN_Y = 4 * ROW_H

# Fixed outline at 1.6:1. A die of 2849.24 x 1789.76 um keeps within the
# sign-off goal of 5.10e6 um2, and the 80-entry elastic buffers fill 49.2% of
# its core. Later RTL changes fill the same core, and the floorplan fails if
# they push the utilization past MAX_UTILIZATION instead of growing the die.
CORE_W = 6150 * SITE_W
CORE_H = 650 * ROW_H
MAX_UTILIZATION = 0.50

# Global-route cells are 15 met2 tracks (6.9 um). SRAM top edges a little
# above a cell boundary routed; 2.5 and 3.6 um above overflowed, and in run
# signoff-2 the last overflow sat at the descriptor SRAM's top edge, 1.4 um
# above one (the others stood 0.8 to 1.3 um above).
GCELL = 6.9
TOP_EDGE_OFFSET = (0.6, 1.1)

CHANNEL = 60.0
# The cache rows face their port-0 pins outwards, the upper row north and the
# lower south, into the strips that carry the engine's and the slices' traffic.
# With the two rows facing one 120 um channel, all four macros' data and
# address pins met at its mouths, and global routing overflowed there (runs
# signoff-1 and two floorplan trials at lower placement density). The channel
# between the rows now holds only the tied pins of the unused port 1.
CACHE_CHANNEL = 60.0
# Between the cache block and the pin slices: the cache read data fans out
# there to 32 slices, and with the slices against the macros global routing
# overflowed at the mouth of the cache channel (run signoff-1).
SLICE_CHANNEL = 60.0
FIFO_READ_CHANNEL = 100.0
FIFO_WRITE_CHANNEL = 100.0
# Density of the lanes in their strip, which sets its height. In run lag-1
# a strip at 0.65 lost lane 0's whole buffer to the north-east corner. At
# 0.55 (300 um, with the placement density of 0.60) the decoder's column
# gets 353 um, and global routing ended without overflow on 6.90 m of wire;
# at 0.45 (370 um, column 283 um) it kept 7 overflows on 8.21 m (trials of
# run lag-4). Placement regions for the lanes stop the global placer
# (GPL-0305): it counts the area of every soft blockage into each region.
LANE_DENSITY = 0.55
# The pin slices take the 128-bit vector and the table writes as well as
# their own pins, and at half density their strip overflowed global routing
# (run route-1). Beside the wider lane strip they get 150 um, so that the
# decoder's column keeps its 283 um: at 243 um (slices at 0.34, run lag-2)
# global routing overflowed over FIFO high and cache 0 (193 edges) and the
# saved routes read -30.3 ns. The slices spill into the empty north and
# south strips beside them.
SLICE_DENSITY = 0.43

FIFO_SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
CACHE_SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def snap(value, step):
    return round(value / step) * step


def ceil_to(value, step):
    return math.ceil(value / step) * step


def plain(name):
    return name.replace("\\", "")


def scan_twin(db, master):
    """Area of the scan flop that replaces a flop after the floorplan."""
    match = re.match(r"sky130_fd_sc_hd__(e?df[a-z]+)_(\d+)$", master.getName())
    if not match:
        return None
    kind, size = match.groups()
    for drive in (size, "2", "1"):
        twin = db.findMaster(f"sky130_fd_sc_hd__s{kind}_{drive}")
        if twin:
            return twin
    sys.exit(f"floorplan: no scan twin for {master.getName()}")


def areas(db, block):
    """Standard-cell area in um2 by top-level unit, as the scan netlist will have it."""
    dbu = block.getDbUnitsPerMicron()
    by_unit = {}
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros.append(inst)
            continue
        twin = scan_twin(db, master)
        cell = twin or master
        area = cell.getWidth() * cell.getHeight() / dbu / dbu
        unit = plain(inst.getName()).split("/")[0] if "/" in inst.getName() else "top"
        by_unit[unit] = by_unit.get(unit, 0.0) + area
    return by_unit, macros


def macro_rows(y_core, height, core_y0, span=60.0):
    """Row-aligned y (core coordinates) near y_core whose die top edge sits just above a global-route cell."""
    found = []
    k0 = round(y_core / ROW_H)
    for k in range(k0 - int(span / ROW_H), k0 + int(span / ROW_H) + 1):
        y = k * ROW_H
        offset = (core_y0 + y + height) % GCELL
        if TOP_EDGE_OFFSET[0] <= offset <= TOP_EDGE_OFFSET[1]:
            found.append(round(y, 3))
    if not found:
        sys.exit(f"floorplan: no row near {y_core:.1f} gives the SRAM top edge offset")
    return sorted(found, key=lambda y: abs(y - y_core))


def macro_y(y_core, height, core_y0, at_most=False):
    rows = macro_rows(y_core, height, core_y0)
    if at_most:
        rows = [y for y in rows if y <= y_core + 1e-6] or sys.exit(
            f"floorplan: no row at or below {y_core:.1f} gives the SRAM top edge offset")
    return rows[0]


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        return False
    path.write_text(text)
    return True


def pin_tcl(name, layer, x, y, size):
    return (f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
            f"-pin_size {{{size[0]} {size[1]}}} -force_to_die_boundary\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Outline
    by_unit, macros = areas(db, block)
    cell_area = sum(by_unit.values())
    macro_area = sum(m.getMaster().getWidth() * m.getMaster().getHeight() for m in macros) / dbu / dbu
    core_w, core_h = CORE_W, CORE_H
    utilization = (cell_area + macro_area) / (core_w * core_h)
    if utilization > MAX_UTILIZATION:
        sys.exit(f"floorplan: cells and SRAMs take {utilization:.1%} of the core, over {MAX_UTILIZATION:.0%}")
    die_w = snap(core_w + 2 * MARGIN_X, 0.01)
    die_h = snap(core_h + 2 * MARGIN_Y, 0.01)
    x0, y0 = MARGIN_X, MARGIN_Y

    sizes = {}
    for inst in macros:
        master = inst.getMaster()
        sizes[master.getName()] = (master.getWidth() / dbu, master.getHeight() / dbu)
    fifo_w, fifo_h = sizes[FIFO_SRAM]
    cache_w, cache_h = sizes[CACHE_SRAM]

    # West: a strip for the lanes, each beside a quarter of the edge
    band_h = core_h / 4
    lane_area = max(v for k, v in by_unit.items() if k.startswith("g_lane["))
    lane_w = max(80.0, ceil_to(lane_area / (LANE_DENSITY * band_h), 10.0))

    # FIFO column: fifo0 (MX) over fifo1 (R0), read ports facing, then the descriptor table
    fifo_x = snap(lane_w + CHANNEL, SITE_W)
    column_h = 3 * fifo_h + FIFO_READ_CHANNEL + FIFO_WRITE_CHANNEL
    column_top = core_h - (core_h - column_h) / 2
    fifo0_y = macro_y(column_top - fifo_h, fifo_h, y0)
    # Each lower macro takes the nearest row at or below its place, so that
    # the channels keep their width: rounded either way, the FIFO write
    # channel came out at 65 um in trial T1 and 78 um in run signoff-2, and
    # global routing overflowed along the descriptor SRAM's read-port edge.
    fifo1_y = macro_y(fifo0_y - FIFO_READ_CHANNEL - fifo_h, fifo_h, y0, at_most=True)
    desc_y = macro_y(fifo1_y - FIFO_WRITE_CHANNEL - fifo_h, fifo_h, y0, at_most=True)

    # East: pin slices, then the 2 x 2 cache block west of them, port 0 facing out
    slice_area = by_unit.get("u_expander", 0.0)
    slice_w = max(150.0, ceil_to(slice_area / (SLICE_DENSITY * core_h), 10.0))
    block_w = 2 * cache_w + CHANNEL
    cache_x = snap(core_w - slice_w - SLICE_CHANNEL - block_w, SITE_W)
    cache_x1 = snap(cache_x + cache_w + CHANNEL, SITE_W)
    engine_w = cache_x - (fifo_x + fifo_w)
    if engine_w < 2 * CHANNEL:
        sys.exit(f"floorplan: only {engine_w:.0f} um left between the FIFO column and the cache")
    block_h = 2 * cache_h + CACHE_CHANNEL
    low_near = (core_h - block_h) / 2
    pairs = [(low, high) for low in macro_rows(low_near, cache_h, y0)
             for high in macro_rows(low + cache_h + CACHE_CHANNEL, cache_h, y0)
             if high - low - cache_h >= CACHE_CHANNEL]
    cache_low_y, cache_high_y = min(
        pairs, key=lambda p: abs(p[1] - p[0] - cache_h - CACHE_CHANNEL) + abs(p[0] - low_near) / 10)

    place = [
        ("fifo", FIFO_SRAM, "u_stream_fifo", [(fifo_x, fifo0_y, "MX"), (fifo_x, fifo1_y, "R0")]),
        ("desc", FIFO_SRAM, "u_engine", [(fifo_x, desc_y, "R0")]),
        ("cache", CACHE_SRAM, "u_cache", [(cache_x, cache_high_y, "MX"), (cache_x1, cache_high_y, "MX"),
                                          (cache_x, cache_low_y, "R0"), (cache_x1, cache_low_y, "R0")]),
    ]

    # outline.mk
    outline = (
        "# Written by flow/floorplan.py from the synthesized area\n"
        f"# cells {cell_area:.0f} um2 with scan flops, SRAMs {macro_area:.0f} um2, "
        f"{utilization:.1%} of the core\n"
        f"export DIE_AREA = 0 0 {die_w:.2f} {die_h:.2f}\n"
        f"export CORE_AREA = {x0:.2f} {y0:.2f} {x0 + core_w:.2f} {y0 + core_h:.2f}\n"
        f"export PVD_UTILIZATION = {utilization:.3f}\n"
    )

    # macros.tcl
    lines = [
        "# Written by flow/floorplan.py: macros and channel blockages\n",
        "source $::env(PVD_FLOW)/floorplan_procs.tcl\n\n",
    ]
    for role, master, hierarchy, spots in place:
        lines.append(f"# {role}\n")
        lines.append(f"set found [find_macros {master} {hierarchy} {len(spots)}]\n")
        for index, (x, y, orient) in enumerate(spots):
            lines.append(f"place_sram [lindex $found {index}] {x0 + x:.3f} {y0 + y:.3f} {orient}\n")
        lines.append("\n")

    def box(x_lo, y_lo, x_hi, y_hi):
        return f"{x0 + x_lo:.3f} {y0 + y_lo:.3f} {x0 + x_hi:.3f} {y0 + y_hi:.3f}"

    lines.append("# Channel blockages\n")
    channels = [
        ("west of the FIFO column", lane_w, desc_y, fifo_x, fifo0_y + fifo_h),
        ("FIFO read channel", fifo_x, fifo1_y + fifo_h, fifo_x + fifo_w, fifo0_y),
        ("FIFO write channel", fifo_x, desc_y + fifo_h, fifo_x + fifo_w, fifo1_y),
        ("cache gap", cache_x + cache_w, cache_low_y, cache_x1, cache_high_y + cache_h),
        ("cache port-1 channel", cache_x, cache_low_y + cache_h, cache_x1 + cache_w, cache_high_y),
        ("slice channel", cache_x1 + cache_w, cache_low_y, cache_x1 + cache_w + SLICE_CHANNEL,
         cache_high_y + cache_h),
    ]
    for label, *corners in channels:
        width = min(corners[2] - corners[0], corners[3] - corners[1])
        if width < CHANNEL - 0.5:
            sys.exit(f"floorplan: {label} is {width:.1f} um, under {CHANNEL:.0f}")
        lines.append(f"soft_blockage {{{label}}} {box(*corners)}\n")

    macros_tcl = "".join(lines)

    # pins.tcl
    pins = ["# Written by flow/floorplan.py: pins by edge\n"]
    west_x, east_x = 0.0, die_w
    met3_y = lambda y: snap(y - 0.34, 0.68) + 0.34
    met2_x = lambda x: snap(x - 0.23, 0.46) + 0.23
    horizontal = (2.0, 0.3)
    vertical = (0.3, 2.0)

    def bus(name, width):
        return [f"{name}[{bit}]" for bit in range(width)]

    # West: each lane's pins centred on its band, clock in the middle
    for lane in range(4):
        group = bus(f"lane_data{lane}", 8) + [f"lane_clk{lane}"] + bus(f"lane_data{lane}", 16)[8:] + \
            [f"lane_mark{lane}", f"lane_rst_n{lane}"]
        centre = y0 + core_h - (lane + 0.5) * band_h
        for index, name in enumerate(group):
            y = met3_y(centre + (len(group) / 2 - index) * 5.44)
            pins.append(pin_tcl(name, "met3", west_x, y, horizontal))
    pins.append(pin_tcl("stream_hold", "met3", west_x, met3_y(y0 + 20.0), horizontal))

    # East: pin 0 north to pin 31 south, each pin's byte together, vec_strobe in the middle
    east = []
    for pin in range(32):
        if pin == 16:
            east.append("vec_strobe")
        east += [f"pin_out[{8 * pin + bit}]" for bit in range(8)]
    pitch = snap((core_h - 40.0) / len(east), 0.68)
    start = y0 + core_h / 2 + pitch * (len(east) - 1) / 2
    for index, name in enumerate(east):
        pins.append(pin_tcl(name, "met3", east_x, met3_y(start - index * pitch), horizontal))

    # North: APB over the middle of the edge
    north = ["pclk", "presetn", "psel", "penable", "pwrite"] + bus("paddr", 12) + bus("pwdata", 32) + \
        bus("prdata", 32) + ["pready", "pslverr"]
    start = x0 + core_w / 2 - 2.76 * (len(north) - 1) / 2
    for index, name in enumerate(north):
        pins.append(pin_tcl(name, "met2", met2_x(start + index * 2.76), die_h, vertical))

    # South: core_clk under the gap between the lower cache macros, reset and
    # strobe west of it, test and scan east
    # The core_clk trunk runs from the pin up that gap to the hub between the
    # cache rows (flow/clock_trunk.tcl). From the middle of the edge its route
    # went round a cache macro, some 400 um more than the estimate counted
    # (run cts-2).
    west_of_clock = ["core_rst_n", "sync_strobe"]
    east_of_clock = ["test_mode", "scan_en"] + bus("scan_in", 8) + bus("scan_out", 8)
    middle_x = x0 + cache_x + cache_w + CHANNEL / 2
    pins.append(pin_tcl("core_clk", "met2", met2_x(middle_x), 0.0, vertical))
    for index, name in enumerate(reversed(west_of_clock)):
        pins.append(pin_tcl(name, "met2", met2_x(middle_x - 5.52 * (index + 1)), 0.0, vertical))
    for index, name in enumerate(east_of_clock):
        pins.append(pin_tcl(name, "met2", met2_x(middle_x + 5.52 * (index + 1)), 0.0, vertical))

    placed = {re.search(r"-pin_name \{([^}]*)\}", line).group(1) for line in pins[1:]}
    ports = {bterm.getName() for bterm in block.getBTerms()}
    if placed != ports:
        sys.exit(f"floorplan: pins without a place {sorted(ports - placed)}, "
                 f"places without a port {sorted(placed - ports)}")
    pins_tcl = "".join(pins)

    files = (("outline.mk", outline), ("macros.tcl", macros_tcl), ("pins.tcl", pins_tcl))
    changed = [name for name, text in files if write_if_changed(out / name, text)]

    print(f"cells {cell_area:.0f} um2 (scan), SRAMs {macro_area:.0f} um2")
    print(f"core {core_w:.2f} x {core_h:.2f} um, die {die_w:.2f} x {die_h:.2f} um")
    print(f"lane strip {lane_w:.0f} um wide, slices {slice_w:.0f} um, "
          f"{engine_w:.0f} um between FIFO column and cache")
    print(f"rewritten: {', '.join(changed) if changed else 'nothing'}")


if __name__ == "__main__":
    main()
