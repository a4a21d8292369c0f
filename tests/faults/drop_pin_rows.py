#!/usr/bin/env python3
"""Take one pin shape's rows out of a partition's IR current file."""

import argparse
import sys

EDGE_UM = 0.0005


def pin_shapes(lef_path, net):
    """Layer and rectangles of a net's pin shapes on their highest layer, in the LEF's order."""
    shapes, pin, layer = [], False, None
    with open(lef_path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if fields[:2] == ["PIN", net]:
                pin = True
            elif fields[:2] == ["END", net]:
                pin = False
            elif pin and fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif pin and fields[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in fields[1:5])))
    if not shapes:
        return None, []
    top = max((shape_layer for shape_layer, _ in shapes), key=lambda name: int(name.lstrip("M") or -1))
    return top, [box for shape_layer, box in shapes if shape_layer == top]


def main():
    parser = argparse.ArgumentParser(description="Remove the rows of NET.current.csv with a node on one pin shape.")
    parser.add_argument("current_file")
    parser.add_argument("lef")
    parser.add_argument("net")
    parser.add_argument("shape", type=int, help="pin shape, counted from 1 in the LEF's order")
    parser.add_argument("--out", help="file to write, instead of the current file")
    args = parser.parse_args()

    layer, shapes = pin_shapes(args.lef, args.net)
    if not 1 <= args.shape <= len(shapes):
        print(f"drop_pin_rows: {args.lef} has {len(shapes)} {args.net} pin shapes, no shape {args.shape}")
        return 1
    x0, y0, x1, y1 = shapes[args.shape - 1]

    # keep every row with no node on the shape
    def on_shape(node_layer, x, y):
        return node_layer == layer and x0 - EDGE_UM <= float(x) <= x1 + EDGE_UM and \
            y0 - EDGE_UM <= float(y) <= y1 + EDGE_UM

    with open(args.current_file) as handle:
        lines = handle.readlines()
    kept = lines[:1]
    for line in lines[1:]:
        fields = line.rstrip("\n").split(",")
        if not (on_shape(*fields[0:3]) or on_shape(*fields[3:6])):
            kept.append(line)
    removed = len(lines) - len(kept)
    label = f"{args.net} pin shape {args.shape} of {len(shapes)} ({layer} {x0:g} {y0:g} {x1:g} {y1:g})"
    if removed == 0:
        print(f"drop_pin_rows: no row of {args.current_file} is on {label}")
        return 1

    out = args.out or args.current_file
    with open(out, "w") as handle:
        handle.writelines(kept)
    print(f"drop_pin_rows: {removed} rows on {label} taken out of {args.current_file}, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
