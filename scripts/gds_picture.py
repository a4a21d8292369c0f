#!/usr/bin/env python3
"""Picture of a GDS layout."""
# Draws the top cell with every layer in KLayout's default colours and writes a PNG.
import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layers", default="", help="comma-separated layer/datatype pairs to draw, all if empty")
    parser.add_argument("--levels", type=int, default=3, help="hierarchy levels to draw")
    parser.add_argument("--lyp", help="layer properties (colours and names) of the kit")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top is None:
        print(f"gds_picture: FAIL: {args.gds} has no single top cell")
        return 1
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    print(f"gds_picture: {top.name} {box.width():.3f} x {box.height():.3f} um, picture {args.width} x {height}")

    # draw the chosen layers
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(args.gds, True)
    view.max_hier_levels = args.levels
    if args.lyp:
        view.load_layer_props(args.lyp)
    view.set_config("text-visible", "false")
    view.set_config("cell-box-color", "#3050a0")

    # hide the layers not asked for
    wanted = {tuple(int(v) for v in pair.split("/")) for pair in args.layers.split(",") if pair}
    if wanted:
        node = view.begin_layers()
        while not node.at_end():
            props = node.current()
            props.visible = (props.source_layer, props.source_datatype) in wanted
            node.next()
    view.zoom_fit()
    view.save_image(args.png, args.width, height)
    print(f"gds_picture: wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
