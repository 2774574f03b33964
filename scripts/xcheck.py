#!/usr/bin/env python3
"""Four-state reset check of a pvd gate-level netlist in Icarus Verilog."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xcheck" / "pvd_xcheck_tb.v"
SRAM_MODELS = sorted((ROOT / "tb" / "models").glob("*.v"))
RESULTS = ROOT / "build" / "flow" / "results" / "sky130hd" / "pvd" / "base"
STAGES = {"synth": "1_2_yosys.v", "final": "6_final.v"}
RESETS = ("core_rst_n", "presetn", "lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3")

PASS, FAIL, BROKEN = 0, 1, 2


def stop(message):
    print(f"XCHECK ERROR {message}")
    sys.exit(BROKEN)


# netlist scanning

DECLARATION = re.compile(r"^\s*(?:input|output|inout|wire|reg|tri)\b")
INSTANCE = re.compile(r"^(\s*)(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)(\s*\()")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "tri", "assign", "endmodule", "supply0", "supply1"}
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def declared_names(line):
    body = DECLARATION.sub("", line, count=1)
    body = re.sub(r"\[[^\]]*\]", " ", body.split(";")[0])
    return {plain(name) for name in IDENTIFIER.findall(body)} - {"signed"}


def statement_end(lines, first):
    """Index of the line that closes the instance statement opened at first."""
    depth = 0
    for index in range(first, len(lines)):
        text = re.sub(r"\\\S+", "", lines[index])
        for char in text:
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
        if depth <= 0 and ";" in text:
            return index
    stop(f"unterminated instance at netlist line {first + 1}")


def matching_paren(text, start):
    depth = 0
    index = start
    while index < len(text):
        if text[index] == "\\":
            index = re.compile(r"\S*").match(text, index).end()
            continue
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            return index
        index += 1
    stop("unbalanced parentheses in the netlist")


def prepare_netlist(source, work, open_pins):
    """Return the netlist to compile, a patched copy when anything must change.

    An instance that shares its name with a net of its module is renamed,
    because Verilog gives both one name space and Icarus rejects the clash.
    """
    lines = source.read_text().splitlines(keepends=True)
    module = None
    nets = {}
    instances = []
    for index, line in enumerate(lines):
        header = re.match(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", line)
        if header:
            module = plain(header.group(1))
            nets[module] = set()
            continue
        if module is None:
            continue
        if DECLARATION.match(line):
            nets[module] |= declared_names(line)
            continue
        found = INSTANCE.match(line)
        if found and found.group(2) not in KEYWORDS:
            instances.append((module, plain(found.group(3)), index))

    clashes = [(module, name, index) for module, name, index in instances if name in nets[module]]

    opened = []
    for spec in open_pins:
        parts = spec.split(":")
        if len(parts) == 2:
            wanted_module, name, pin = None, parts[0], parts[1]
        elif len(parts) == 3:
            wanted_module, name, pin = parts
        else:
            stop(f"--open-pin {spec}: expected [MODULE:]INSTANCE:PIN")
        matches = [
            entry for entry in instances
            if entry[1] == name and (wanted_module is None or entry[0] == wanted_module)
        ]
        if len(matches) != 1:
            stop(f"--open-pin {spec}: {len(matches)} instances match, need exactly one")
        opened.append((matches[0][2], pin, spec))

    if not clashes and not opened:
        return source, 0

    for module, name, index in clashes:
        lines[index] = INSTANCE.sub(
            lambda found: f"{found.group(1)}{found.group(2)} {escaped(name + '_cell')}{found.group(4)}",
            lines[index], count=1)
    for first, pin, spec in sorted(opened, reverse=True):
        last = statement_end(lines, first)
        text = "".join(lines[first:last + 1])
        found = re.search(r"\." + re.escape(pin) + r"\s*\(", text)
        if not found:
            stop(f"--open-pin {spec}: pin {pin} not connected on that instance")
        close = matching_paren(text, found.end() - 1)
        lines[first:last + 1] = [text[:found.end()] + text[close:]]
        print(f"XCHECK opened pin {pin} of {spec.rsplit(':', 1)[0]}")

    patched = work / "netlist.v"
    patched.write_text("".join(lines))
    return patched, len(clashes)


def run(command, log, timeout):
    started = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(f"{command[0]} timed out after {timeout} s, see {log}")
    except OSError as error:
        stop(f"cannot run {command[0]}: {error}")
    return result.returncode, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status is 0 when every control output is known after reset, 1 when one is unknown "
               "or a register read fails, and 2 when the check could not run.")
    parser.add_argument("--netlist", required=True,
                        help="synth (1_2_yosys.v), final (6_final.v) or a netlist path")
    parser.add_argument("--results", type=Path, default=RESULTS, help="flow results folder")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "xcheck", help="build folder")
    parser.add_argument("--check-cycles", type=int, default=200, help="core cycles checked after reset")
    parser.add_argument("--strict-data", action="store_true",
                        help="fail on unknown data bits too (pin data, prdata, scan_out)")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each of compile and run")
    faults = parser.add_argument_group("faults, to see the check fail")
    faults.add_argument("--reset-x", choices=RESETS, help="release this reset to X instead of 1")
    faults.add_argument("--force-x", metavar="PATH",
                        help="force a net below the netlist top to X after reset (Verilog path, e.g. u_core_reset.stage2_q)")
    faults.add_argument("--open-pin", action="append", default=[], metavar="[MODULE:]INSTANCE:PIN",
                        help="compile a copy of the netlist with this pin unconnected")
    args = parser.parse_args()

    # inputs
    netlist = args.results / STAGES[args.netlist] if args.netlist in STAGES else Path(args.netlist)
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        stop("PDK_ROOT is not set")
    cells = Path(pdk_root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    cell_models = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    if not SRAM_MODELS:
        stop("no SRAM models in tb/models")
    for path in [netlist, BENCH, *cell_models, *SRAM_MODELS]:
        if not path.is_file() or not os.access(path, os.R_OK):
            stop(f"cannot read {path}")
    args.work.mkdir(parents=True, exist_ok=True)
    print(f"XCHECK netlist {netlist}")

    compiled_netlist, renamed = prepare_netlist(netlist, args.work, args.open_pin)
    if renamed:
        print(f"XCHECK renamed {renamed} instances that share a name with a net of their module")

    # compile
    # FUNCTIONAL selects the kit's zero-delay models, and UNIT_DELAY puts 1 ns
    # on every flop and latch so that data never races a clock that passes
    # through zero-delay buffers.
    image = args.work / "xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "pvd_xcheck_tb",
               "-o", str(image), "-I", str(args.work)]
    if args.force_x:
        (args.work / "xcheck_force.vh").write_text(f"force dut.{args.force_x} = 1'bx;\n")
        command.append("-DXCHECK_FORCE")
        print(f"XCHECK forcing dut.{args.force_x} to X after reset")
    if args.strict_data:
        command.append("-DXCHECK_STRICT_DATA")
    command += [str(path) for path in [*cell_models, *SRAM_MODELS, compiled_netlist, BENCH]]
    build_log = args.work / "build.log"
    status, build_time = run(command, build_log, args.timeout)
    build_lines = build_log.read_text().splitlines()
    for line in build_lines[:20]:
        print(f"iverilog: {line}")
    if status != 0 or not image.is_file():
        stop(f"iverilog failed ({status}), see {build_log}")

    # simulate
    command = ["vvp", "-n", str(image), f"+check_cycles={args.check_cycles}"]
    if args.reset_x:
        command.append(f"+reset_x={args.reset_x}")
        print(f"XCHECK releasing {args.reset_x} to X")
    sim_log = args.work / "sim.log"
    status, sim_time = run(command, sim_log, args.timeout)
    lines = sim_log.read_text().splitlines()

    verdicts = []
    reached = False
    for line in lines:
        if line.startswith("XCHECK"):
            print(line)
            reached |= line.startswith("XCHECK reached check")
            if line in ("XCHECK PASS",) or line.startswith("XCHECK FAIL"):
                verdicts.append(line)
        elif re.search(r"\$finish called at \d+", line):
            continue
        else:
            print(f"vvp: {line}")
            stop(f"unexpected simulator output, see {sim_log}")
    print(f"XCHECK time compile {build_time:.1f} s, simulation {sim_time:.1f} s")

    if status != 0:
        stop(f"vvp ended with status {status}, see {sim_log}")
    if any(line.startswith("XCHECK TIMEOUT") for line in lines):
        stop("the simulation hit its watchdog")
    if not reached:
        stop("the simulation did not reach the check")
    if not verdicts:
        stop("the simulation ended without a verdict")
    if any(line.startswith("XCHECK FAIL") for line in verdicts):
        print("XCHECK RESULT FAIL")
        return FAIL
    if verdicts[-1] != "XCHECK PASS":
        stop("no pass line")
    print("XCHECK RESULT PASS")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
