#!/usr/bin/env python3
"""Swap clock-tree buffers of a built netlist for the kit's weakest buffer."""

import argparse
import os
import re
import sys

WEAKEST = "HB1xp67_ASAP7_75t_L"
BUFFER = re.compile(r"^(\s*)(BUFx\w+)(\s+)(\\?\S+)(\s*\()([^;]*);", re.M)


def main():
    parser = argparse.ArgumentParser(description="Give clock-tree buffers the weakest buffer of the kit.")
    parser.add_argument("netlist")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--trunk", action="store_true",
                        help="the tree buffers (clkbuf_*) that drive other tree buffers")
    choice.add_argument("--containing", help="every buffer whose name contains this text")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # buffers with their input and output nets
    buffers = {}
    for match in BUFFER.finditer(text):
        pins = dict(re.findall(r"\.(A|Y)\(([^()]*)\)", match.group(6)))
        buffers[match.group(4)] = (pins.get("A", "").strip(), pins.get("Y", "").strip())
    if args.trunk:
        tree = {name: nets for name, nets in buffers.items() if name.startswith("clkbuf_")}
        inputs = {nets[0] for nets in tree.values()}
        chosen = {name for name, nets in tree.items() if nets[1] in inputs}
    else:
        chosen = {name for name in buffers if args.containing in name}
    if not chosen:
        print(f"weak_clock_buffers: no buffer chosen in {args.netlist}")
        return 1

    swapped = []

    def swap(match):
        if match.group(4) not in chosen:
            return match.group(0)
        swapped.append(f"{match.group(4)} ({match.group(2)})")
        return match.group(1) + WEAKEST + match.group(0)[len(match.group(1)) + len(match.group(2)):]

    text = BUFFER.sub(swap, text)
    print(f"weak_clock_buffers: {len(swapped)} buffers made {WEAKEST}, such as {', '.join(sorted(swapped)[:3])}")

    # Write a new file and rename it, so that a file linked from elsewhere keeps its content.
    temporary = args.netlist + ".fault"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, args.netlist)
    return 0


if __name__ == "__main__":
    sys.exit(main())
