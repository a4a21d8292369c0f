#!/usr/bin/env python3
"""Mirror one placed macro of a built DEF about its vertical axis."""

import argparse
import os
import re
import sys

MIRRORED = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FW", "FW": "E", "W": "FE", "FE": "W"}


def main():
    parser = argparse.ArgumentParser(description="Mirror a macro in place, so that its pins face the other way.")
    parser.add_argument("def_file")
    parser.add_argument("component")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()

    # the component's line, with its placement and orientation
    name = re.escape(args.component)
    placement = re.compile(rf"^(\s*-\s+{name}\s+\S+\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*\S+\s+\S+\s*\)\s+)(\w+)(\s*;)")
    for index, line in enumerate(lines):
        match = placement.match(line)
        if match:
            break
    else:
        print(f"turn_macro: no placed component {args.component} in {args.def_file}")
        return 1
    old = match.group(2)
    lines[index] = placement.sub(lambda m: m.group(1) + MIRRORED[old] + m.group(3), line, count=1)
    print(f"turn_macro: {args.component} turned from {old} to {MIRRORED[old]}")

    # Write a new file and rename it, so that a file linked from elsewhere keeps its content.
    temporary = args.def_file + ".fault"
    with open(temporary, "w") as handle:
        handle.writelines(lines)
    os.replace(temporary, args.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
