"""Record pictures of a database: cells by unit, the core_clk tree, and the
guides of changed nets that go far round.

Run as: openroad -python -exit runs/pictures.py --odb 6_final.odb --units units.png --tree tree.png
        openroad -python -exit runs/pictures.py --odb ECO_SESSION.odb --detours detours.png
"""

import argparse
import re
from collections import Counter, deque

import klayout.db as kdb
import klayout.lay as klay
import odb

UNITS = [
    ("lane receivers and buffers", r"g_lane", "#1f77b4"),
    ("deskew and stream FIFO", r"u_deskew|u_stream_fifo", "#17becf"),
    ("decoder", r"u_decoder", "#d62728"),
    ("loop engine", r"u_engine", "#ff7f0e"),
    ("cache capture", r"u_cache", "#9467bd"),
    ("expander slices", r"u_expander", "#2ca02c"),
    ("APB and control", r"u_regs|u_run_control|u_core_reset|u_apb_reset|u_lane_reset", "#8c564b"),
    ("clock and scan-enable trees", None, "#7f7f7f"),
]

MACRO_NAMES = {
    r"u_cache/g_macro\[(\d)\]": "cache {}",
    r"u_engine/u_table": "descriptor table",
    r"u_stream_fifo/u_high": "FIFO high",
    r"u_stream_fifo/u_low": "FIFO low",
}

# Cells that carry no logic of a unit
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|fakediode)")
CLOCK_NAME = re.compile(r"^(clk|clock_|pvd_test_clk|scan_en_)")

TREE = [
    ("trunk buffers", re.compile(r"^(clock_trunk_root|clock_hub_(\d+|gates)$|clock_delay|clock_stray)"), "#d62728", 18),
    ("region buffers", re.compile(r"^(clkbuf_\d|clock_gates)"), "#ff7f0e", 11),
    ("leaf buffers and delays", re.compile(r"^(clkbuf_leaf|clock_leaf_delay|clock_sram|clock_word)"), "#1f77b4", 6),
    ("clock gates", re.compile(r"(?!)"), "#2ca02c", 9),
    ("tree loads", re.compile(r"^clkload"), "#9467bd", 4),
]


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if pattern and re.match(pattern, plain(name)):
            return index
    return None


def is_physical(inst):
    return bool(PHYSICAL.search(inst.getMaster().getName()))


def signal_nets(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net and net.getSigType() not in ("POWER", "GROUND", "CLOCK"):
            yield net


def assign_units(block):
    """Unit of every logic cell. Cells that the flow added take the unit of
    the nearest named cell on their nets, so repair buffers show where they serve."""
    units = {}
    pending = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or is_physical(inst):
            continue
        name = plain(inst.getName())
        if CLOCK_NAME.match(name):
            units[inst.getName()] = len(UNITS) - 1
            continue
        unit = unit_of(name)
        if unit is None:
            pending.append(inst)
        else:
            units[inst.getName()] = unit
    for inst in pending:
        seen = {inst.getName()}
        queue = deque([(inst, 0)])
        found = Counter()
        while queue and not found:
            current, depth = queue.popleft()
            if depth == 4:
                continue
            for net in signal_nets(current):
                if net.getITermCount() > 64:
                    continue
                for iterm in net.getITerms():
                    other = iterm.getInst()
                    if other.getName() in seen:
                        continue
                    seen.add(other.getName())
                    unit = unit_of(other.getName())
                    if unit is not None:
                        found[unit] += 1
                    else:
                        queue.append((other, depth + 1))
        units[inst.getName()] = found.most_common(1)[0][0] if found else len(UNITS) - 1
    return units


class Canvas:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.layout = kdb.Layout()
        self.layout.dbu = 1.0 / self.dbu
        self.top = self.layout.create_cell("pvd")
        self.styles = []

    def layer(self, color, frame_only=False, width=1, text=False):
        number = len(self.styles) + 1
        self.styles.append((number, color, frame_only, width))
        return self.layout.layer(number, 0)

    def box(self, layer, rect, grow_um=0.0):
        grow = round(grow_um * self.dbu / 2)
        self.top.shapes(layer).insert(kdb.Box(rect.xMin() - grow, rect.yMin() - grow,
                                              rect.xMax() + grow, rect.yMax() + grow))

    def line(self, layer, start, end, width_um):
        points = [kdb.Point(*start), kdb.Point(*end)]
        self.top.shapes(layer).insert(kdb.Path(points, round(width_um * self.dbu)))

    def text(self, layer, string, x, y, size_um):
        shape = kdb.Text(string, kdb.Trans(kdb.Point(x, y)))
        shape.size = round(size_um * self.dbu)
        self.top.shapes(layer).insert(shape)

    def legend(self, entries, x0_um, y0_um):
        """Coloured squares with their names, top down from (x0, y0)."""
        labels = self.layer("#000000")
        for row, (layer, name) in enumerate(entries):
            y = round((y0_um - row * 70) * self.dbu)
            x = round(x0_um * self.dbu)
            side = round(40 * self.dbu)
            self.top.shapes(layer).insert(kdb.Box(x, y - side, x + side, y))
            self.text(labels, name, x + round(60 * self.dbu), y - side // 2, 28)

    def save(self, path, width, extra_um):
        view = klay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("default-text-size", "28")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        view.clear_layers()
        for number, color, frame_only, line_width in self.styles:
            props = klay.LayerPropertiesNode()
            props.source = f"{number}/0"
            value = 0xFF000000 | int(color[1:], 16)
            props.frame_color = value
            props.fill_color = value
            props.dither_pattern = 1 if frame_only else 0
            props.width = line_width
            view.insert_layer(view.end_layers(), props)
        view.max_hier()
        die = self.block.getDieArea()
        right = die.xMax() + round(extra_um * self.dbu)
        box = kdb.DBox(die.xMin() / self.dbu, die.yMin() / self.dbu, right / self.dbu, die.yMax() / self.dbu)
        view.zoom_box(box.enlarged(20, 20))
        height = int(width * (box.height() + 40) / (box.width() + 40))
        view.save_image(path, width, height)


def macro_label(name):
    for pattern, label in MACRO_NAMES.items():
        match = re.match(pattern, plain(name))
        if match:
            return label.format(*match.groups())
    return plain(name)


def draw_frame(canvas):
    core = canvas.layer("#999999", frame_only=True, width=2)
    canvas.box(core, canvas.block.getCoreArea())
    macros = canvas.layer("#404040", frame_only=True, width=2)
    labels = canvas.layer("#000000")
    for inst in canvas.block.getInsts():
        if inst.getMaster().isBlock():
            rect = inst.getBBox()
            canvas.box(macros, rect)
            canvas.text(labels, macro_label(inst.getName()),
                        (rect.xMin() + rect.xMax()) // 2 - round(120 * canvas.dbu),
                        (rect.yMin() + rect.yMax()) // 2, 36)


def draw_units(block, path, width):
    units = assign_units(block)
    canvas = Canvas(block)
    layers = [canvas.layer(color) for _, _, color in UNITS]
    counts = Counter()
    for inst in block.getInsts():
        unit = units.get(inst.getName())
        if unit is None or not inst.isPlaced():
            continue
        canvas.box(layers[unit], inst.getBBox())
        counts[unit] += 1
    draw_frame(canvas)
    die = block.getDieArea()
    canvas.legend([(layers[i], f"{UNITS[i][0]} ({counts[i]})") for i in range(len(UNITS))],
                  die.xMax() / canvas.dbu + 60, die.yMax() / canvas.dbu - 40)
    canvas.save(path, width, 1000)
    for index, (name, _, _) in enumerate(UNITS):
        print(f"units: {name}: {counts[index]} cells")
    if sum(counts.values()) == 0:
        raise SystemExit("pictures: no cells drawn")


def clock_tree(block, port):
    """Instances of the tree below a port, each with its driver, and the sinks."""
    bterm = block.findBTerm(port)
    if bterm is None:
        raise SystemExit(f"pictures: no port {port}")
    tree = {}
    sinks = []
    queue = deque([(bterm.getNet(), None)])
    while queue:
        net, driver = queue.popleft()
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            name = plain(inst.getName())
            if "diode" in master.getName():
                continue
            if master.isBlock() or re.search(r"__(s?e?df|dl[xr])", master.getName()):
                sinks.append(inst)
                continue

            # The test clock muxes lead to the lane and APB trees
            if name.startswith("pvd_test_clk") or "__mux" in master.getName() or inst.getName() in tree:
                continue
            tree[inst.getName()] = (inst, driver)
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet():
                    queue.append((out.getNet(), inst))
    return tree, sinks


def draw_tree(block, path, width, port):
    tree, sinks = clock_tree(block, port)
    canvas = Canvas(block)
    faint = canvas.layer("#d8d8d8")
    for inst in sinks:
        canvas.box(faint, inst.getBBox(), 4)
    wires = [canvas.layer(color, width=1) for _, _, color, _ in TREE]
    cells = [canvas.layer(color) for _, _, color, _ in TREE]
    other = canvas.layer("#000000")
    counts = Counter()
    port_box = block.findBTerm(port).getBBox()
    for inst, driver in tree.values():
        name = plain(inst.getName())
        kind = next((i for i, (_, pattern, _, _) in enumerate(TREE) if pattern.match(name)), None)
        if kind is None and "dlclkp" in inst.getMaster().getName():
            kind = 3
        if kind is None:
            kind_layer, grow, line_layer = other, 6, other
            counts["other"] += 1
        else:
            kind_layer, grow, line_layer = cells[kind], TREE[kind][3], wires[kind]
            counts[TREE[kind][0]] += 1
        rect = inst.getBBox()
        source = driver.getBBox() if driver else port_box
        start = ((source.xMin() + source.xMax()) // 2, (source.yMin() + source.yMax()) // 2)
        end = ((rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2)
        canvas.line(line_layer, start, end, 2 if kind in (None, 2, 4) else 5)
        canvas.box(kind_layer, rect, grow)
    draw_frame(canvas)
    die = block.getDieArea()
    entries = [(cells[i], f"{TREE[i][0]} ({counts[TREE[i][0]]})") for i in range(len(TREE))]
    entries.append((faint, f"sinks ({len(sinks)})"))
    if counts["other"]:
        entries.append((other, f"other tree cells ({counts['other']})"))
    canvas.legend(entries, die.xMax() / canvas.dbu + 60, die.yMax() / canvas.dbu - 40)
    canvas.save(path, width, 1000)
    print(f"tree {port}: {len(tree)} cells, {len(sinks)} sinks, " +
          ", ".join(f"{k} {v}" for k, v in counts.items()))
    if not tree or not sinks:
        raise SystemExit(f"pictures: no tree found below {port}")


def detoured_nets(block, limit_um):
    """Nets without wires whose guides' box exceeds their pins' box by more
    than limit_um in half-perimeter, with both boxes, worst first."""
    dbu = block.getDbUnitsPerMicron()
    found = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is not None:
            continue
        guides = [g for g in net.getGuides() if g.getLayer().getName() != "li1"]
        boxes = [it.getInst().getBBox() for it in net.getITerms()] + [bt.getBBox() for bt in net.getBTerms()]
        if not guides or len(boxes) < 2:
            continue
        pins = (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
                max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
        reach = (min(g.getBox().xMin() for g in guides), min(g.getBox().yMin() for g in guides),
                 max(g.getBox().xMax() for g in guides), max(g.getBox().yMax() for g in guides))
        extra = ((reach[2] - reach[0]) + (reach[3] - reach[1]) - (pins[2] - pins[0]) - (pins[3] - pins[1])) / dbu
        if extra > limit_um:
            found.append((extra, net, pins, guides))
    found.sort(key=lambda entry: -entry[0])
    return found


def draw_detours(block, path, width, limit_um):
    found = detoured_nets(block, limit_um)
    canvas = Canvas(block)
    guide_layer = canvas.layer("#d62728")
    pin_layer = canvas.layer("#1f77b4", frame_only=True, width=2)
    for _, _, pins, guides in found:
        for guide in guides:
            canvas.box(guide_layer, guide.getBox())
        canvas.box(pin_layer, odb.Rect(*pins))
    draw_frame(canvas)
    die = block.getDieArea()
    canvas.legend([(guide_layer, f"guides, met1 to met4, of the {len(found)} changed nets"),
                   (pin_layer, f"their pins' boxes (over {limit_um:.0f} um more in half-perimeter)")],
                  die.xMax() / canvas.dbu + 60, die.yMax() / canvas.dbu - 40)
    canvas.save(path, width, 1400)
    for extra, net, _, _ in found[:10]:
        print(f"detours: {net.getName()} {extra:.0f} um")
    print(f"detours: {len(found)} nets over {limit_um:.0f} um")
    if not found:
        raise SystemExit("pictures: no changed net goes round")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--units", help="PNG of the cells coloured by unit")
    parser.add_argument("--tree", help="PNG of the core_clk tree")
    parser.add_argument("--detours", help="PNG of the guides of changed nets that go far round")
    parser.add_argument("--detour-limit", type=float, default=200.0)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    if args.units:
        draw_units(block, args.units, args.width)
    if args.tree:
        draw_tree(block, args.tree, args.width, args.clock)
    if args.detours:
        draw_detours(block, args.detours, args.width, args.detour_limit)


if __name__ == "__main__":
    main()
