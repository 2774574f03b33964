#!/usr/bin/env python3
"""The block's LEF abstract against its ports, netlist, SRAMs and straps."""

import argparse
import collections
import csv
import pathlib
import re
import sys

MACRO_LAYERS = ("met1", "met2", "met3", "met4")


def read_lef(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not re.search(r"^MACRO pvd$", text, re.M) or not size:
        sys.exit(f"FAIL {path}: no MACRO pvd with a SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        pins[name] = {"direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else None, "shapes": shapes(body)}
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    return (float(size.group(1)), float(size.group(2))), pins, shapes(obs.group(1)) if obs else []


def shapes(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(float(word) for word in words[1:5])))
    return found


def edge(rect, size):
    x0, y0, x1, y1 = rect
    if x0 <= 0:
        return "west"
    if x1 >= size[0]:
        return "east"
    if y0 <= 0:
        return "south"
    if y1 >= size[1]:
        return "north"
    return "inside"


def covered(box, rects):
    x0, y0, x1, y1 = box
    return any(r[0] <= x0 and r[1] <= y0 and r[2] >= x1 and r[3] >= y1 for r in rects)


def netlist_bits(path):
    text = path.read_text()
    header = re.search(r"^module pvd\s*\((.*?)\);(.*?)(?=^\s*(wire|sky130|\S+\s+\S+\s*\())", text, re.M | re.S)
    if not header:
        sys.exit(f"FAIL {path}: no module pvd")
    bits = 0
    for high, low, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                       header.group(2), re.M):
        width = abs(int(high) - int(low)) + 1 if high else 1
        bits += width * len(names.split(","))
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--ports", type=pathlib.Path, required=True)
    parser.add_argument("--macros", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--drop-pin", help="leave this pin out of the LEF as read, which must fail")
    args = parser.parse_args()

    size, pins, obs = read_lef(args.lef)
    if args.drop_pin:
        pins.pop(args.drop_pin, None)
    errors = []

    # Ports of the database
    ports = collections.defaultdict(lambda: {"layers": set(), "edges": set()})
    with open(args.ports) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            port = ports[row["port"]]
            port["direction"], port["use"] = row["direction"], row["use"]
            port["layers"].add(row["layer"])
            port["edges"].add(row["edge"])
    if not ports:
        sys.exit(f"FAIL {args.ports}: no port")
    for name in sorted(set(ports) - set(pins)):
        errors.append(f"port {name} has no LEF pin")
    for name in sorted(set(pins) - set(ports)):
        errors.append(f"LEF pin {name} is no port of the block")
    for name in sorted(set(ports) & set(pins)):
        port, pin = ports[name], pins[name]
        if pin["direction"] != port["direction"] or pin["use"] != port["use"]:
            errors.append(f"{name}: LEF {pin['direction']} {pin['use']}, block {port['direction']} {port['use']}")
        layers = {layer for layer, _ in pin["shapes"]}
        edges = {edge(rect, size) for _, rect in pin["shapes"]}
        if layers != port["layers"] or edges != port["edges"]:
            errors.append(f"{name}: LEF on {sorted(layers)} at {sorted(edges)}, "
                          f"block on {sorted(port['layers'])} at {sorted(port['edges'])}")

    # Netlist ports, supplies aside
    signals = sum(1 for port in ports.values() if port["use"] == "SIGNAL")
    bits = netlist_bits(args.netlist)
    if bits != signals:
        errors.append(f"{args.netlist} has {bits} port bits, the LEF {signals} signal pins")
    supplies = {pin["use"] for pin in pins.values()} & {"POWER", "GROUND"}
    if supplies != {"POWER", "GROUND"}:
        errors.append(f"supply pins: {sorted(supplies)}, expected POWER and GROUND")

    # Cover over the SRAMs and the met5 straps
    with open(args.macros) as stream:
        macros = list(csv.DictReader(stream, delimiter="\t"))
    if not macros:
        errors.append(f"{args.macros} lists no SRAM")
    for macro in macros:
        box = tuple(float(macro[key]) for key in ("x0", "y0", "x1", "y1"))
        for layer in MACRO_LAYERS:
            if not covered(box, [rect for obs_layer, rect in obs if obs_layer == layer]):
                errors.append(f"{macro['instance']} is not covered on {layer}")
    straps = [rect for pin in pins.values() if pin["use"] in ("POWER", "GROUND")
              for layer, rect in pin["shapes"] if layer == "met5"]
    met5 = [rect for layer, rect in obs if layer == "met5"]
    if not straps:
        errors.append("no met5 supply strap")
    for rect in straps:
        if not covered(rect, met5):
            errors.append(f"met5 strap {rect} is not covered")

    counts = collections.Counter(pin["use"] for pin in pins.values())
    print(f"{args.lef}: {len(pins)} pins ({counts['SIGNAL']} signal, {counts['POWER']} power, "
          f"{counts['GROUND']} ground) for {len(ports)} ports, {bits} netlist port bits, "
          f"{len(macros)} SRAMs and {len(straps)} met5 straps checked against OBS")
    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(1)
    print("PASS LEF abstract")


if __name__ == "__main__":
    main()
