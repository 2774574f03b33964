#!/usr/bin/env python3
"""Narrow the met5 cover of the block's abstract to its supply straps."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    text = args.lef.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit(f"FAIL {args.lef}: no SIZE")

    # Strap rectangles of the supply pins
    straps = []
    for body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)\s*;", body[1]):
            continue
        layer = None
        for line in body[1].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "met5":
                straps.append(" ".join(words[1:5]))
    if not straps:
        sys.exit(f"FAIL {args.lef}: no met5 supply strap")

    # The whole-die met5 cover in OBS
    whole = rf"(^\s*LAYER met5 ;\n)\s*RECT\s+0 0 {re.escape(size.group(1))} {re.escape(size.group(2))} ;\n"
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obs or len(re.findall(whole, obs.group(1), re.M)) != 1:
        sys.exit(f"FAIL {args.lef}: OBS has no single whole-die met5 rectangle")
    rects = "".join(f"     RECT  {strap} ;\n" for strap in straps)
    narrowed = re.sub(whole, lambda match: match.group(1) + rects, obs.group(1), flags=re.M)

    header = "# Written by write_abstract_lef and scripts/handoff/abstract_lef.py\n"
    args.out.write_text(header + text[:obs.start(1)] + narrowed + text[obs.end(1):])
    print(f"{args.out}: met5 cover narrowed to {len(straps)} supply straps")


if __name__ == "__main__":
    main()
