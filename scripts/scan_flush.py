#!/usr/bin/env python3
"""Flushes a pattern through every scan chain of a pvd netlist in Icarus Verilog."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
KINDS = {"flop", "sync1", "sync2", "lockup"}


def fail(text):
    print(f"FAIL scan flush: {text}")
    sys.exit(1)


def load_chains(path):
    try:
        description = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"can't read the chain description {path}: {error}")

    chains = description.get("chains")
    if not isinstance(chains, list) or len(chains) != CHAINS:
        fail(f"{path} holds no list of {CHAINS} chains")

    lengths = []
    for index, chain in enumerate(chains):
        elements = chain.get("elements", [])
        if chain.get("index") != index or not elements:
            fail(f"chain {index} is missing or empty in {path}")
        kinds = [element.get("kind") for element in elements]
        unknown = set(kinds) - KINDS
        if unknown:
            fail(f"chain {index} has elements of unknown kind {sorted(unknown)}")
        length = sum(kind != "lockup" for kind in kinds)
        if length != chain.get("length"):
            fail(f"chain {index} lists {length} flops but gives length {chain.get('length')}")
        if kinds[-1] in ("sync1", "lockup"):
            fail(f"chain {index} ends on a {kinds[-1]} element")
        lengths.append(length)
    return chains, lengths


def verilog_name(name):
    """The netlist writer escapes any instance name that is no plain identifier."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def break_chain(netlist, chains, index):
    """Ties SCD of the flop in the middle of one chain low."""
    flops = [element for element in chains[index]["elements"] if element["kind"] != "lockup"]
    target = flops[len(flops) // 2]["name"]
    text = netlist.read_text()
    found = re.search(r"\s" + re.escape(verilog_name(target)) + r"\s*\(", text)
    if not found:
        fail(f"instance {target} of chain {index} is not in the netlist")
    start = found.start()
    end = text.index(");", start)
    cell = text[start:end]
    broken, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", cell)
    if count != 1:
        fail(f"instance {target} has {count} SCD connections")
    netlist.write_text(text[:start] + broken + text[end:])
    print(f"chain {index} broken at {target}, flop {len(flops) // 2} of {len(flops)}")


def run(command, log, timeout):
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        fail(f"can't run {command[0]}: {error}")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched netlist, such as 6_final.v")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the same run")
    parser.add_argument("--work", default="/var/cache/pvd-build/scan_flush")
    parser.add_argument("--margin", type=int, default=32, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="tie one SCD of this chain low in the netlist copy; the flush must fail")
    parser.add_argument("--length-offset", type=int, default=0,
                        help="add this to every expected length; the flush must fail")
    args = parser.parse_args()

    cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = sorted((ROOT / "tb/models").glob("*.v"))
    for path in [Path(args.netlist), cells / "primitives.v", cells / "sky130_fd_sc_hd.v", *models]:
        if not path.is_file():
            fail(f"{path} not found")
    if not models:
        fail("no SRAM models in tb/models")

    chains, lengths = load_chains(args.chains)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # netlist copy
    netlist = work / "netlist.v"
    shutil.copyfile(args.netlist, netlist)
    if args.break_chain is not None:
        if not 0 <= args.break_chain < CHAINS:
            fail(f"no chain {args.break_chain}")
        break_chain(netlist, chains, args.break_chain)

    expected = [length + args.length_offset for length in lengths]
    if args.length_offset:
        print(f"expected lengths offset by {args.length_offset}")
    (work / "lengths.hex").write_text("".join(f"{length:x}\n" for length in expected))

    # build and run
    # The cell models delay only their flops, by UNIT_DELAY, so every clock
    # tree is ideal and a lockup latch closes before its launch flop switches.
    binary = work / "scan_flush.vvp"
    build = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "tb_scan_flush",
             "-o", str(binary), str(ROOT / "tests/scan/tb_scan_flush.sv"), str(netlist),
             str(cells / "primitives.v"), str(cells / "sky130_fd_sc_hd.v"), *map(str, models)]
    build_time = run(build, work / "build.log", args.timeout)

    simulate = ["vvp", "-n", str(binary), f"+lengths={work / 'lengths.hex'}",
                f"+margin={args.margin}", f"+seed={args.seed}"]
    sim_time = run(simulate, work / "sim.log", args.timeout)

    lines = (work / "sim.log").read_text().splitlines()
    for line in lines:
        if line.startswith(("- ", "ERROR", "PASS", "FAIL")):
            print(line)
    print(f"chain lengths {' '.join(map(str, lengths))}, build {build_time:.0f} s, "
          f"simulation {sim_time:.0f} s")

    if not any(line.startswith("PASS scan flush") for line in lines):
        if not any(line.startswith("FAIL") for line in lines):
            fail(f"the simulation ended without a result, see {work / 'sim.log'}")
        sys.exit(1)

    # every chain checked at its expected length
    summary = {}
    for line in lines:
        found = re.fullmatch(r"- chain (\d+): length (\d+), (\d+) bits checked, (\d+) errors", line)
        if found:
            summary[int(found[1])] = tuple(map(int, found.groups()[1:]))
    for index, length in enumerate(expected):
        if index not in summary:
            fail(f"no summary of chain {index} in {work / 'sim.log'}")
        checked_length, checked, errors = summary[index]
        if checked_length != length or checked <= args.margin or errors:
            fail(f"chain {index} ran at length {checked_length} with {checked} bits checked, "
                 f"{errors} errors")


if __name__ == "__main__":
    main()
