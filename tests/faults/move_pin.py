#!/usr/bin/env python3
"""Move one signal pin of a built DEF to another place on the die's edge."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Move a pin to an edge of the die, at a share of that edge.")
    parser.add_argument("def_file")
    parser.add_argument("pin")
    parser.add_argument("edge", choices=("left", "right", "bottom", "top"))
    parser.add_argument("share", type=float, help="position along the edge, 0 to 1 from its low end")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()

    die = next(line for line in lines if line.startswith("DIEAREA"))
    x1, y1, x2, y2 = (int(value) for value in re.findall(r"-?\d+", die)[:4])
    if args.edge in ("left", "right"):
        x = x1 if args.edge == "left" else x2
        y = y1 + round(args.share * (y2 - y1))
    else:
        x = x1 + round(args.share * (x2 - x1))
        y = y1 if args.edge == "bottom" else y2

    # the pin's entry in the PINS section and the placement that follows it
    start = next(i for i, line in enumerate(lines) if line.startswith("PINS"))
    header = re.compile(rf"^\s*-\s+{re.escape(args.pin)}\s+\+\s+NET\b")
    entry = next((i for i in range(start, len(lines)) if header.match(lines[i])), None)
    if entry is None:
        print(f"move_pin: no pin {args.pin} in {args.def_file}")
        return 1
    placement = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\))")
    index = next(i for i in range(entry, len(lines)) if placement.search(lines[i]))
    old = placement.search(lines[index])
    lines[index] = placement.sub(lambda m: f"{m.group(1)}{x} {y}{m.group(4)}", lines[index], count=1)
    print(f"move_pin: {args.pin} moved from ({old.group(2)}, {old.group(3)}) to ({x}, {y}) on the {args.edge} edge")

    # Write a new file and rename it, so that a file linked from elsewhere keeps its content.
    temporary = args.def_file + ".fault"
    with open(temporary, "w") as handle:
        handle.writelines(lines)
    os.replace(temporary, args.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
