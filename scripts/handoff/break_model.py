#!/usr/bin/env python3
"""A broken copy of a timing model, for the check that must fail on it."""

import argparse
import pathlib
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    sys.exit("FAIL unbalanced braces")


def pin_span(text, port):
    match = re.search(rf'pin\("{re.escape(port)}"\)\s*\{{', text)
    if not match:
        sys.exit(f"FAIL no pin {port} in the model")
    return match.start(), group_end(text, match.start())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lib", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--drop-arc", nargs=2, metavar=("PORT", "TYPE"), action="append", default=[])
    parser.add_argument("--scale", nargs=2, metavar=("PORT", "FACTOR"), action="append", default=[])
    args = parser.parse_args()

    text = args.lib.read_text()
    for port, arc_type in args.drop_arc:
        start, end = pin_span(text, port)
        body = text[start:end]
        for match in re.finditer(r"timing\(\)\s*\{", body):
            stop = group_end(body, match.start())
            if re.search(rf"timing_type\s*:\s*{arc_type}\s*;", body[match.start():stop]):
                body = body[:match.start()] + body[stop:]
                break
        else:
            sys.exit(f"FAIL {port} has no {arc_type} arc")
        text = text[:start] + body + text[end:]
    for port, factor in args.scale:
        start, end = pin_span(text, port)

        def scaled(match):
            numbers = [float(value) * float(factor) for value in match.group(2).split(",")]
            return match.group(1) + ",".join(f"{value:.5f}" for value in numbers) + '"'

        body = re.sub(r'((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*(?:index_1\([^)]*\);\s*)?values\(")([^"]+)"',
                      scaled, text[start:end])
        text = text[:start] + body + text[end:]
    args.out.write_text(text)
    print(f"{args.out}: {len(args.drop_arc)} arc(s) dropped, {len(args.scale)} pin(s) scaled")


if __name__ == "__main__":
    main()
