#!/usr/bin/env python3
"""Compare an estimate's paths and net parasitics with extracted ones.

Both reports come from scripts/rc_correlation.tcl: the estimate (global
route or placement) and the extracted database on the same endpoints. The
tables give path delay, slack, wire delay and net R and C, estimate against
extracted, by the net's main routed layer and by its routed length. With
--fit, per-layer resistance and capacitance are fitted to the extracted nets
on the global-route lengths. Any missing section, header or unreadable line
stops the comparison with exit status 1.
"""

import argparse
import sys

import numpy as np

SECTIONS = {
    "paths": ["endpoint", "group", "slack", "arrival", "required", "capture", "start", "start_arrival"],
    "points": ["endpoint", "pin", "arrival", "net"],
    "nets": ["net", "type", "on_path", "fanout", "pin_cap", "wire_cap", "res"],
}
WIRES = ["li1", "met1", "met2", "met3", "met4"]
CUTS = ["mcon", "via", "via2", "via3"]
LENGTH_BINS = [(0, 100), (100, 300), (300, 1000), (1000, 1e9)]


class ReportError(Exception):
    pass


def read_report(path):
    """Sections of one report as lists of dicts, checked against their end lines."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error}")
    info = {}
    sections = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if line.startswith("== end "):
            raise ReportError(f"{path}:{index}: end line outside a section")
        if not line.startswith("== "):
            key, _, value = line.partition(" ")
            if not value:
                raise ReportError(f"{path}:{index}: unparsed line '{line}'")
            info[key] = value
            continue
        name = line[3:]
        if name not in SECTIONS:
            raise ReportError(f"{path}:{index}: unknown section '{name}'")
        if index >= len(lines):
            raise ReportError(f"{path}: section {name} has no header")
        header = lines[index].split("\t")
        index += 1
        if header[: len(SECTIONS[name])] != SECTIONS[name]:
            raise ReportError(f"{path}: section {name} header {header}")
        rows = []
        while True:
            if index >= len(lines):
                raise ReportError(f"{path}: section {name} has no end line")
            line = lines[index]
            index += 1
            if line.startswith("== end "):
                words = line.split()
                if words[2] != name or int(words[3]) != len(rows):
                    raise ReportError(f"{path}:{index}: '{line}' after {len(rows)} {name} rows")
                break
            fields = line.split("\t")
            if len(fields) != len(header):
                raise ReportError(f"{path}:{index}: {len(fields)} fields in {name}, expected {len(header)}")
            rows.append(dict(zip(header, fields)))
        sections[name] = rows
    for name in SECTIONS:
        if name not in sections:
            raise ReportError(f"{path}: section {name} missing")
        if not sections[name]:
            raise ReportError(f"{path}: section {name} is empty")
    for key in ("source", "parasitics", "corner"):
        if key not in info:
            raise ReportError(f"{path}: line '{key}' missing")
    return info, sections


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, ValueError):
        raise ReportError(f"{path}: {key} '{row.get(key)}' is not a number")


def load(path):
    info, sections = read_report(path)
    paths = {}
    for row in sections["paths"]:
        paths[row["endpoint"]] = {
            "group": row["group"],
            "start": row["start"],
            "slack": number(row, "slack", path),
            "arrival": number(row, "arrival", path),
            "start_arrival": number(row, "start_arrival", path),
            "capture": number(row, "capture", path),
            "points": [],
        }
    for row in sections["points"]:
        if row["endpoint"] not in paths:
            raise ReportError(f"{path}: point of unknown endpoint {row['endpoint']}")
        paths[row["endpoint"]]["points"].append((row["pin"], number(row, "arrival", path), row["net"]))
    nets = {}
    for row in sections["nets"]:
        net = {key: number(row, key, path) for key in ("fanout", "pin_cap", "wire_cap", "res")}
        for key in WIRES + CUTS:
            net[key] = number(row, key, path)
        net["type"] = row["type"]
        net["on_path"] = row["on_path"] == "1"
        nets[row["net"]] = net
    return info, paths, nets


def hops(points):
    """Wire and cell delays along one path, as (kind, net, delay)."""
    found = []
    for (pin, arrival, net), (next_pin, next_arrival, next_net) in zip(points, points[1:]):
        kind = "wire" if net == next_net and net != "-" else "cell"
        found.append((kind, next_net if kind == "wire" else next_pin, next_arrival - arrival))
    return found


def spread(values):
    values = np.array(values)
    return "{:6.3f} {:6.3f} {:6.3f} {:6.3f} {:6.3f}".format(
        values.min(), np.percentile(values, 10), np.median(values), np.percentile(values, 90), values.max())


def main_layer(net):
    lengths = [net[layer] for layer in WIRES]
    if sum(lengths) == 0:
        return "none"
    return WIRES[int(np.argmax(lengths))]


def routed_length(net):
    return sum(net[layer] for layer in WIRES)


def length_class(net):
    length = routed_length(net)
    for low, high in LENGTH_BINS:
        if low <= length < high:
            return f"{low:.0f}-{high:.0f} um" if high < 1e9 else f">={low:.0f} um"
    return "?"


def compare(estimate, extracted):
    est_info, est_paths, est_nets = estimate
    ext_info, ext_paths, ext_nets = extracted
    print(f"estimate   {est_info['source']}, {est_info['parasitics']}, corner {est_info['corner']}")
    print(f"extracted  {ext_info['source']}, {ext_info['parasitics']}, corner {ext_info['corner']}")

    common = sorted(set(est_paths) & set(ext_paths))
    if not common:
        raise ReportError("no endpoint in both reports")
    same = [end for end in common
            if [p[0] for p in est_paths[end]["points"]] == [p[0] for p in ext_paths[end]["points"]]]

    # Paths
    print()
    print(f"Paths: {len(common)} endpoints in both, {len(same)} through the same pins")
    print(f"{'':24s} {'estimate':>9s} {'extracted':>9s}")
    for label, pick in (("worst slack (ns)", lambda p: min(p[e]["slack"] for e in common)),
                        ("failing endpoints", lambda p: sum(p[e]["slack"] < 0 for e in common)),
                        ("total negative (ns)", lambda p: sum(min(p[e]["slack"], 0) for e in common))):
        print(f"{label:24s} {pick(est_paths):9.3f} {pick(ext_paths):9.3f}")
    print()
    same_start = [e for e in common if est_paths[e]["start"] == ext_paths[e]["start"]]
    if not same_start:
        raise ReportError("no endpoint with the same startpoint in both reports")
    print(f"{'ratio estimate/extracted':32s} {'min':>6s} {'p10':>6s} {'median':>6s} {'p90':>6s} {'max':>6s}"
          f"   ({len(same_start)} paths from the same start)")
    data = [(est_paths[e]["arrival"] - est_paths[e]["start_arrival"])
            / (ext_paths[e]["arrival"] - ext_paths[e]["start_arrival"]) for e in same_start]
    print(f"{'data path after the start pin':32s} {spread(data)}")
    start = [est_paths[e]["start_arrival"] / ext_paths[e]["start_arrival"]
             for e in same_start if ext_paths[e]["start_arrival"] > 0]
    if start:
        print(f"{'arrival at the start pin':32s} {spread(start)}")
    arrival = [est_paths[e]["arrival"] / ext_paths[e]["arrival"] for e in same_start]
    print(f"{'arrival at the endpoint':32s} {spread(arrival)}")
    capture = [est_paths[e]["capture"] / ext_paths[e]["capture"] for e in same_start if ext_paths[e]["capture"] > 0]
    if capture:
        print(f"{'capture clock arrival':32s} {spread(capture)}")
    slack_error = [est_paths[e]["slack"] - ext_paths[e]["slack"] for e in common]
    print(f"{'slack, estimate - extracted (ns)':32s} {spread(slack_error)}")

    # Wire and cell delay on paths through the same pins
    wire = {}
    cell = [0.0, 0.0]
    for end in same:
        for (kind, name, est_delay), (_, _, ext_delay) in zip(hops(est_paths[end]["points"]),
                                                              hops(ext_paths[end]["points"])):
            if kind == "wire":
                wire.setdefault(name, [est_delay, ext_delay])
            else:
                cell[0] += est_delay
                cell[1] += ext_delay
    if same:
        est_wire = sum(v[0] for v in wire.values())
        ext_wire = sum(v[1] for v in wire.values())
        print()
        print(f"Delay on the {len(same)} paths through the same pins (ns, summed)")
        print(f"{'':24s} {'estimate':>9s} {'extracted':>9s} {'ratio':>6s}")
        print(f"{'cell arcs':24s} {cell[0]:9.2f} {cell[1]:9.2f} {cell[0] / cell[1]:6.3f}")
        print(f"{'wires, each net once':24s} {est_wire:9.2f} {ext_wire:9.2f} {est_wire / ext_wire:6.3f}")

    # Nets on the paths
    path_nets = [n for n in ext_nets if ext_nets[n]["on_path"] and n in est_nets]
    if not path_nets:
        raise ReportError("no path net in both reports")
    for label, nets in (("estimate", est_nets), ("extracted", ext_nets)):
        bare = sum(1 for n in path_nets if nets[n]["wire_cap"] == 0 or nets[n]["res"] == 0)
        if bare > 0.05 * len(path_nets):
            raise ReportError(f"{label}: {bare} of {len(path_nets)} path nets have no wire R or C")
    for title, key in (("main routed layer", main_layer), ("routed length", length_class)):
        print()
        print(f"Nets on the paths by {title} (extracted routing)")
        print(f"{'class':14s} {'nets':>5s} {'length um':>10s} {'C est fF':>9s} {'C ext fF':>9s} {'ratio':>6s}"
              f" {'R est ohm':>10s} {'R ext ohm':>10s} {'ratio':>6s} {'wire ns est':>11s} {'ext':>7s} {'ratio':>6s}")
        classes = sorted({key(ext_nets[n]) for n in path_nets})
        for name in classes + ["all"]:
            chosen = [n for n in path_nets if name == "all" or key(ext_nets[n]) == name]
            length = sum(routed_length(ext_nets[n]) for n in chosen)
            est_c = sum(est_nets[n]["wire_cap"] for n in chosen)
            ext_c = sum(ext_nets[n]["wire_cap"] for n in chosen)
            est_r = sum(est_nets[n]["res"] for n in chosen)
            ext_r = sum(ext_nets[n]["res"] for n in chosen)
            timed = [n for n in chosen if n in wire]
            est_w = sum(wire[n][0] for n in timed)
            ext_w = sum(wire[n][1] for n in timed)
            print(f"{name:14s} {len(chosen):5d} {length:10.0f} {est_c:9.0f} {ext_c:9.0f} {ratio(est_c, ext_c)}"
                  f" {est_r:10.0f} {ext_r:10.0f} {ratio(est_r, ext_r)} {est_w:11.3f} {ext_w:7.3f} {ratio(est_w, ext_w)}")

    # Routed length per layer against the global route
    if any(est_nets[n][layer] for n in path_nets for layer in WIRES):
        print()
        print("Length and cuts of the path nets, global route against detailed route")
        print(f"{'layer':6s} {'global':>9s} {'detailed':>9s} {'ratio':>6s}")
        for layer in WIRES + CUTS:
            est_l = sum(est_nets[n][layer] for n in path_nets)
            ext_l = sum(ext_nets[n][layer] for n in path_nets)
            print(f"{layer:6s} {est_l:9.0f} {ext_l:9.0f} {ratio(est_l, ext_l)}")
    return est_nets, ext_nets, path_nets


def ratio(a, b):
    return f"{a / b:6.3f}" if b else "     -"


def fit(est_nets, ext_nets, cut_ohms):
    """Per-layer R (ohm/um) and C (fF/um) on the estimate's lengths, signal nets."""
    names = [n for n in ext_nets if n in est_nets and ext_nets[n]["type"] == "signal"
             and sum(est_nets[n][layer] for layer in WIRES) > 0]
    if len(names) < 100:
        raise ReportError(f"{len(names)} signal nets with a global route, too few to fit")
    layers = WIRES[1:]
    lengths = np.array([[est_nets[n][layer] for layer in layers] for n in names])
    cuts = np.array([[est_nets[n][cut] for cut in CUTS] for n in names])
    res = np.array([ext_nets[n]["res"] for n in names]) - cuts @ np.array(cut_ohms)
    cap = np.array([ext_nets[n]["wire_cap"] for n in names])
    print()
    print(f"Fit on {len(names)} signal nets, global-route lengths, cuts at {cut_ohms} ohm")
    print(f"{'layer':6s} {'R ohm/um':>9s} {'C fF/um':>8s}")
    r_fit = np.linalg.lstsq(lengths, res, rcond=None)[0]
    c_fit = np.linalg.lstsq(lengths, cap, rcond=None)[0]
    for layer, r, c in zip(layers, r_fit, c_fit):
        print(f"{layer:6s} {r:9.4f} {c:8.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--fit", action="store_true")
    parser.add_argument("--cuts", default="9.3,4.5,3.41,3.41", help="mcon,via,via2,via3 ohm for --fit")
    args = parser.parse_args()
    try:
        estimate = load(args.estimate)
        extracted = load(args.extracted)
        if extracted[0]["source"] != "extracted":
            raise ReportError(f"{args.extracted} is a {extracted[0]['source']} report")
        est_nets, ext_nets, _ = compare(estimate, extracted)
        if args.fit:
            fit(est_nets, ext_nets, [float(v) for v in args.cuts.split(",")])
    except ReportError as error:
        print(f"rc_correlation: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
