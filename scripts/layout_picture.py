#!/usr/bin/env python3
"""Layout picture from a DEF and its LEFs."""

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import component_box, read_def, read_lef  # noqa: E402

STYLES = [
    # layer, frame colour, fill colour, dither pattern
    ("CELL", 0x8C8C8C, 0xBEBEBE, 0),
    ("KEEPOUT", 0xD04020, 0xF0A080, 5),
    ("MACRO", 0x6A3010, 0xD98C4A, 0),
    ("BLOCK", 0x204080, 0x9DB8E0, 0),
    ("PIN", 0x000000, 0x000000, 0),
    ("SPARE", 0x107020, 0x30C040, 0),
    ("DIE", 0x000000, 0xFFFFFF, 1),
]


def main():
    parser = argparse.ArgumentParser(description="Draw a placed DEF as a small PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF file with the masters")
    parser.add_argument("--partition", action="append", default=[], help="master drawn as a partition")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    print(f"picture: reading {args.def_file}")
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]

    # boxes on one layer per kind
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(STYLES)}
    counts = {"CELL": 0, "MACRO": 0, "BLOCK": 0, "SPARE": 0}
    spare_margin = round(0.5 * units)
    missing = set()
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if component["at"] is None:
            continue
        if macro is None:
            missing.add(component["master"])
            continue
        kind = "CELL"
        if component["master"] in args.partition:
            kind = "BLOCK"
        elif macro["class"].startswith("BLOCK"):
            kind = "MACRO"
        box = db.Box(*component_box(component, macro, units))
        if kind == "CELL" and name.startswith("spare_"):
            # spare cells drawn a little larger, so that they show at this scale
            kind = "SPARE"
            box = box.enlarged(spare_margin, spare_margin)
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1
    for box in design["blockages"]:
        top.shapes(layers["KEEPOUT"]).insert(db.Box(*box))
    pin_size = max(1, round(0.6 * units))
    for pin in design["pins"].values():
        if pin["at"] and pin["use"] not in ("POWER", "GROUND"):
            x, y = pin["at"]
            top.shapes(layers["PIN"]).insert(db.Box(x - pin_size, y - pin_size, x + pin_size, y + pin_size))
    x1, y1, x2, y2 = design["die"]
    border = max(1, round(0.4 * units))
    top.shapes(layers["DIE"]).insert(db.Path([db.Point(x1, y1), db.Point(x1, y2), db.Point(x2, y2),
                                              db.Point(x2, y1), db.Point(x1, y1)], border))
    if missing:
        print(f"picture: no LEF for {len(missing)} masters, such as {sorted(missing)[0]}")
    print(f"picture: {counts['CELL']} cells, {counts['SPARE']} spare cells, {counts['MACRO']} macros, {counts['BLOCK']} partitions, "
          f"{len(design['blockages'])} keep-outs")

    # draw
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for position, (name, frame, fill, dither) in enumerate(STYLES):
        props = lay.LayerPropertiesNode()
        props.source = f"{position + 1}/0"
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    margin = 2 * border
    view.zoom_box(db.DBox((x1 - margin) / units, (y1 - margin) / units, (x2 + margin) / units, (y2 + margin) / units))
    height = max(1, round(args.width * (y2 - y1 + 2 * margin) / (x2 - x1 + 2 * margin)))
    view.save_image(args.png_file, args.width, height)
    print(f"picture: wrote {args.png_file} ({args.width} x {height} pixels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
