#!/usr/bin/env python3
"""Swap a share of the LVT logic cells of a built DEF to SLVT."""

import argparse
import os
import re
import sys

COMPONENT = re.compile(r"^(\s*-\s+\S+\s+)(\w+)_ASAP7_75t_L(\s)")
NO_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Give a share of a DEF's LVT logic cells their SLVT twins.")
    parser.add_argument("def_file")
    parser.add_argument("percent", type=float, help="share of the LVT logic cells to swap")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()

    # logic cells of the COMPONENTS section only
    start = next(i for i, line in enumerate(lines) if line.startswith("COMPONENTS"))
    end = next(i for i, line in enumerate(lines) if line.startswith("END COMPONENTS"))
    logic = [i for i in range(start + 1, end)
             if (match := COMPONENT.match(lines[i])) and not NO_LOGIC.match(match.group(2))]
    count = round(len(logic) * args.percent / 100.0)
    for i in logic[:count]:
        lines[i] = COMPONENT.sub(r"\1\2_ASAP7_75t_SL\3", lines[i], count=1)
    print(f"swap_flavour: {count} of {len(logic)} LVT logic cells of {args.def_file} made SLVT")
    if count == 0:
        return 1

    # Write a new file and rename it, so that a file linked from elsewhere keeps its content.
    temporary = args.def_file + ".fault"
    with open(temporary, "w") as handle:
        handle.writelines(lines)
    os.replace(temporary, args.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
