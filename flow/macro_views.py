#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow."""

import argparse
import pathlib
import re
import sys

# One gate area per input pin, so that antenna repair sees the macro's
# inputs. The kit's LEFs give none.
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def patch_lef(text):
    out = []
    in_pin = False
    direction = ""
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            in_pin = True
            direction = ""
        elif in_pin and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif in_pin and words[:1] == ["PORT"]:
            if direction == "INPUT":
                out.append("      " + GATE_AREA)
            in_pin = False
        out.append(line)
    return "\n".join(out) + "\n"


def patch_lib(text):
    # The kit's 0.04 ns limit on address and mask pins is met by no cell
    # and stops repair_design; the SDC's max transition applies instead.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="sky130_sram_macros folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.macros:
        lef = (kit / "lef" / f"{name}.lef").read_text()
        libs = sorted((kit / "lib").glob(f"{name}_TT_*.lib"))
        if len(libs) != 1:
            sys.exit(f"macro_views: expected one typical Liberty for {name}, found {len(libs)}")
        patched_lef = patch_lef(lef)
        if patched_lef.count(GATE_AREA) == 0:
            sys.exit(f"macro_views: no input pin found in {name}.lef")
        patched_lib = patch_lib(libs[0].read_text())
        if "max_transition       : 0.04" in patched_lib:
            sys.exit(f"macro_views: pin slew limit left in {libs[0].name}")
        (out / f"{name}.lef").write_text(patched_lef)
        (out / f"{name}.lib").write_text(patched_lib)


if __name__ == "__main__":
    main()
