#!/usr/bin/env python3
"""Functional SDC for the block's views, without set_driving_cell."""

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    kept = []
    dropped = 0
    for line in args.sdc.read_text().splitlines():
        if line.split()[:1] == ["set_driving_cell"]:
            if line.rstrip().endswith("\\"):
                sys.exit(f"FAIL {args.sdc}: continued set_driving_cell line")
            dropped += 1
            continue
        kept.append(line)

    # An SDC without a driving cell is a sign that this filter is out of date.
    if dropped == 0:
        sys.exit(f"FAIL {args.sdc}: no set_driving_cell to drop")

    header = f"# Written by scripts/handoff/views_sdc.py from {args.sdc}, without set_driving_cell\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(header + "\n".join(kept) + "\n")
    print(f"{args.out}: {dropped} set_driving_cell line(s) dropped")


if __name__ == "__main__":
    main()
