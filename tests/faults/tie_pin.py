#!/usr/bin/env python3
"""Tie one pin of one instance in a built netlist to a constant."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Tie a pin of an instance in a netlist to 0 or 1.")
    parser.add_argument("netlist")
    parser.add_argument("instance", help="instance name, without the escape and the flop suffix")
    parser.add_argument("pin")
    parser.add_argument("value", choices=("0", "1"))
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Find the instance statement. Its name may be escaped and carry the suffix that synthesis gives a
    # flop ($_DFF_P_), which the argument leaves out to keep it clear of shell and variable expansion.
    name = re.escape(args.instance)
    header = re.compile(rf"^\s*\w+\s+\\?{name}(\$\S*)?\s*\(", re.M)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        print(f"tie_pin: {len(matches)} instances named {args.instance} in {args.netlist}, not one")
        return 1
    match = matches[0]
    end = text.index(";", match.end())
    statement = text[match.start():end]
    pin = re.search(rf"\.{re.escape(args.pin)}\(([^()]*)\)", statement)
    if not pin:
        print(f"tie_pin: {args.instance} has no pin {args.pin} in {args.netlist}")
        return 1
    start = match.start() + pin.start(1)
    stop = match.start() + pin.end(1)
    print(f"tie_pin: {args.instance} {args.pin} taken from {pin.group(1).strip()} to 1'b{args.value}")
    text = text[:start] + f"1'b{args.value}" + text[stop:]

    # Write a new file and rename it, so that a file linked from elsewhere keeps its content.
    temporary = args.netlist + ".fault"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
