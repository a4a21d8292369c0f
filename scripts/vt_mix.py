#!/usr/bin/env python3
"""Threshold mix of a level's cells."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import read_def, read_lef  # noqa: E402

SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")
LOGIC_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW")


def main():
    parser = argparse.ArgumentParser(description="Share of a level's logic cells in each threshold flavour.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--flavour", default="SL", help="name suffix of the limited flavour")
    parser.add_argument("--max-percent", type=float, required=True)
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.exists(path):
            print(f"vt_mix: FAIL: {path} is missing")
            return 2
    print(f"vt_mix: cells of {args.def_file}")
    macros = read_lef(args.lef)
    design = read_def(args.def_file)

    # Count the cells that carry logic; fill, decaps and taps are of no flavour that timing chose.
    counts = {}
    unknown = set()
    for component in design["components"].values():
        master = component["master"]
        if master not in macros:
            unknown.add(master)
            continue
        if macros[master]["class"] not in LOGIC_CLASSES:
            continue
        match = SUFFIX.search(master)
        if not match:
            unknown.add(master)
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if unknown:
        print(f"vt_mix: FAIL: {len(unknown)} masters without a LEF or a flavour, such as {sorted(unknown)[:4]}")
        return 2
    total = sum(counts.values())
    if total == 0:
        print("vt_mix: FAIL: no logic cell found")
        return 2
    for flavour, count in sorted(counts.items()):
        print(f"vt_mix: {flavour}: {count} cells, {100.0 * count / total:.1f}%")
    share = 100.0 * counts.get(args.flavour, 0) / total
    if share > args.max_percent:
        print(f"vt_mix: FAIL: {args.flavour} is {share:.1f}% of {total} cells, over {args.max_percent:.0f}%")
        return 1
    print(f"vt_mix: passed, {args.flavour} is {share:.1f}% of {total} cells (at most {args.max_percent:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
