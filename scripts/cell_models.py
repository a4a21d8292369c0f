#!/usr/bin/env python3
"""Run-time cell models for gate-level simulation."""

import argparse
import glob
import os
import re
import sys

BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+)(.*?)^\s*end\1\b", re.M | re.S)
KIT_SUFFIX = "_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models under the names that netlists use.")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("--suffix", action="append", required=True, help="threshold suffix of the cell names (L, SL)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # read the kit's models, the reduced flop models for other simulators aside
    paths = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*.v"))) + [os.path.join(args.kit, "empty.v")]
    for path in paths:
        if not os.path.exists(path):
            print(f"cell_models: FAIL: {path} is missing")
            return 1
    primitives = {}
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith(KIT_SUFFIX):
                modules.setdefault(name[:-len(KIT_SUFFIX)], match.group(0))
    if not modules:
        print(f"cell_models: FAIL: no cell model found in {args.kit}")
        return 1

    # one copy of every cell for each threshold, primitives once
    written = 0
    with open(args.output + ".new", "w") as out:
        out.write("`timescale 1ns/10ps\n`celldefine\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for suffix in args.suffix:
            for base, text in sorted(modules.items()):
                out.write(text.replace(base + KIT_SUFFIX, f"{base}_ASAP7_75t_{suffix}", 1) + "\n\n")
                written += 1
        out.write("`endcelldefine\n")
    os.replace(args.output + ".new", args.output)
    print(f"cell_models: {written} cell models for {', '.join(args.suffix)} and {len(primitives)} primitives "
          f"from {len(paths)} files in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
