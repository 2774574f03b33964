#!/usr/bin/env python3
"""Compare a Liberty timing model of pvd with the routed block's own timing."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
PORT_TIMING = HERE / "handoff" / "port_timing.tcl"
ITEMS = ("setup", "hold", "c2o_max", "c2o_min")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def model_ports(lib_text):
    """Ports of cell pvd as (name, direction, width or None)."""
    widths = {}
    for name, high, low in re.findall(
            r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;\s*bit_to\s*:\s*(\d+)\s*;', lib_text):
        widths[name] = (int(high), int(low))
    cell = re.search(r'\bcell\s*\(\s*"?pvd"?\s*\)', lib_text)
    if not cell:
        fail("the model has no cell pvd")
    ports = []
    depth = 0
    bus = None
    for line in lib_text[cell.end():].splitlines():
        words = line.strip()
        match = re.match(r'bus\s*\(\s*"?(\w+)"?\s*\)', words)
        if match and depth == 1:
            bus = [match.group(1), None, None]
        match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', words)
        if match and depth == 1:
            bus = None
            ports.append([match.group(1), None, None])
        match = re.match(r'bus_type\s*:\s*"?(\w+)"?\s*;', words)
        if match and bus and depth == 2:
            if match.group(1) not in widths:
                fail(f"bus {bus[0]} has an unknown type {match.group(1)}")
            bus[2] = widths[match.group(1)]
        match = re.match(r'direction\s*:\s*(\w+)\s*;', words)
        if match and depth == 2:
            if bus:
                bus[1] = match.group(1)
                ports.append(bus)
                bus = None
            elif ports and ports[-1][1] is None:
                ports[-1][1] = match.group(1)
        depth += words.count("{") - words.count("}")
        if depth < 0:
            break
    for name, direction, _ in ports:
        if direction not in ("input", "output"):
            fail(f"model port {name} has direction {direction}")
    return ports


def write_wrapper(ports, path):
    declarations = []
    connections = []
    for name, direction, width in ports:
        bits = f"[{width[0]}:{width[1]}] " if width else ""
        declarations.append(f"  {direction} {bits}{name};")
        connections.append(f"    .{name}({name})")
    names = ", ".join(name for name, _, _ in ports)
    path.write_text(
        f"// Written by scripts/check_timing_model.py\nmodule pvd_wrapper ({names});\n"
        + "\n".join(declarations)
        + "\n  pvd u_pvd (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


def write_wrapper_sdc(sdc, path):
    """Clocks, case analysis and loads of the block's SDC, which name ports only."""
    kept = [line for line in sdc.read_text().splitlines()
            if line.split()[:1] in (["create_clock"], ["set_case_analysis"], ["set_load"])]
    if not any(line.startswith("create_clock") for line in kept):
        fail(f"{sdc} creates no clock")
    path.write_text("# Written by scripts/check_timing_model.py\n" + "\n".join(kept) + "\n")


def run(command, env, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^\s*(\[ERROR|Error)", text, re.M):
        print(text[-3000:])
        fail(f"{command[0]} stopped, see {log}")


def read_table(path):
    if not path.exists():
        fail(f"{path} was not written")
    values = {}
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[-1].startswith("end\t"):
        fail(f"{path} is incomplete")
    for line in lines[1:-1]:
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ITEMS:
            fail(f"{path}: unparsed line '{line}'")
        values[(fields[0], fields[1])] = (fields[2], float(fields[3]))
    return values


def group(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lib", type=pathlib.Path, required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--sram-libs", required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--block-table", type=pathlib.Path,
                        help="reuse the block's table from an earlier run at this corner")
    parser.add_argument("--tolerance-ns", type=float, default=0.05)
    parser.add_argument("--tolerance-pct", type=float, default=5.0)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    if not args.lib.exists():
        fail(f"{args.lib} does not exist")
    ports = model_ports(args.lib.read_text())
    wrapper = args.work / f"wrapper_{args.corner}.v"
    wrapper_sdc = args.work / f"wrapper_{args.corner}.sdc"
    write_wrapper(ports, wrapper)
    write_wrapper_sdc(args.sdc, wrapper_sdc)

    env = dict(os.environ, HANDOFF_CORNER=args.corner, HANDOFF_ODB=args.odb, HANDOFF_SPEF=args.spef,
               HANDOFF_SDC=str(args.sdc), HANDOFF_SRAM_LIBS=args.sram_libs)

    # Block, unless a table at this corner is given
    block_table = args.block_table or args.work / f"block_{args.corner}.tsv"
    if not args.block_table:
        run(["openroad", "-no_splash", "-threads", "2", "-exit", str(PORT_TIMING)],
            dict(env, HANDOFF_SIDE="block", HANDOFF_TABLE=str(block_table)),
            args.work / f"block_{args.corner}.log")

    # Model in its wrapper
    model_table = args.work / f"model_{args.lib.stem}.tsv"
    run(["sta", "-no_splash", "-exit", str(PORT_TIMING)],
        dict(env, HANDOFF_SIDE="model", HANDOFF_TABLE=str(model_table), HANDOFF_MODEL_LIB=str(args.lib),
             HANDOFF_WRAPPER=str(wrapper), HANDOFF_WRAPPER_SDC=str(wrapper_sdc)),
        args.work / f"model_{args.lib.stem}.log")

    block = read_table(block_table)
    model = read_table(model_table)
    if not block:
        fail(f"{block_table} holds no arc")

    # Comparison, item by item
    rows = []
    failures = []
    for key in sorted(set(block) | set(model)):
        port, item = key
        if key not in model:
            failures.append(f"{port} {item}: missing from the model (block {block[key][1]:.3f} ns)")
            continue
        if key not in block:
            failures.append(f"{port} {item}: in the model ({model[key][1]:.3f} ns) but not in the block")
            continue
        clock, expected = block[key]
        found = model[key][1]
        difference = found - expected
        limit = max(args.tolerance_ns, abs(expected) * args.tolerance_pct / 100)
        rows.append((port, item, clock, expected, found, difference, limit))
        if abs(difference) > limit:
            failures.append(f"{port} {item}: model {found:.3f} ns, block {expected:.3f} ns, "
                            f"difference {difference:+.3f} ns over {limit:.3f}")

    full = args.work / f"compare_{args.lib.stem}.tsv"
    with open(full, "w") as stream:
        stream.write("port\titem\tclock\tblock_ns\tmodel_ns\tdifference_ns\tlimit_ns\n")
        for row in rows:
            stream.write("%s\t%s\t%s\t%.4f\t%.4f\t%+.4f\t%.4f\n" % row)

    # Worst difference per port group and item
    worst = {}
    for row in rows:
        key = (group(row[0]), row[1])
        if key not in worst or abs(row[5]) > abs(worst[key][5]):
            worst[key] = row
    print(f"Timing model {args.lib.name} against the block at {args.corner}")
    print(f"{'port':<14} {'item':<8} {'clock':<10} {'bits':>4} {'block ns':>9} {'model ns':>9} {'diff ns':>8}")
    for (name, item), row in sorted(worst.items()):
        bits = sum(1 for other in rows if group(other[0]) == name and other[1] == item)
        print(f"{name:<14} {item:<8} {row[2]:<10} {bits:>4} {row[3]:>9.3f} {row[4]:>9.3f} {row[5]:>+8.3f}")
    silent = sorted({name for name, direction, _ in ports}
                    - {group(port) for port, _ in block} - {group(port) for port, _ in model})
    print(f"ports with no arc on either side: {' '.join(silent)}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(rows) - sum(1 for row in rows if abs(row[5]) > row[6])} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
