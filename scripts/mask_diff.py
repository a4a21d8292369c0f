#!/usr/bin/env python3
"""Mask layers that differ between two GDS streams."""

import argparse
import collections
import csv
import math
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay

# Layers below M1, by their names in the kit's layer properties. Every drawing on them is a mask that the
# cells own, so a metal-only revision must leave them exactly as they were.
BASE_LAYERS = {"well", "fin", "gate", "dummy", "gcut", "active", "nselect", "pselect", "lig", "lisd", "v0",
               "sdt", "slvt", "lvt", "sramvt"}

# marker, boundary and text layers, which are never masks
MARKER_LAYERS = {"boundary", "text", "comp", "sramdrc", "die", "diearea", "p_sub"}

MASK_PURPOSES = {"drawing"}
OTHER_PURPOSES = {"pin", "label", "net", "blockage", "area"}
CLASS_ORDER = ("base", "metal", "via", "other")
START = time.time()


def log(message):
    print(f"mask_diff: {message}", flush=True)


def elapsed():
    return f"{time.time() - START:.1f} s"


class CheckError(Exception):
    pass


# Layer names and classes

def kit_layer_names(lyp, lyt):
    """Names of the kit's layers by (layer, datatype): the layer properties first, then the LEF/DEF layer
    map of the technology for the numbers that the properties leave out."""
    names = {}
    for node in ElementTree.parse(lyp).getroot().iter("properties"):
        source = node.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", node.findtext("name") or "").strip()
        if name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    from_lyp = len(names)
    for node in ElementTree.parse(lyt).getroot().iter("lefdef"):
        for entry in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", node.findtext("layer-map") or ""):
            names.setdefault((int(entry[1]), int(entry[2])), entry[0].strip())
    log(f"{from_lyp} layer names from {lyp}, {len(names) - from_lyp} more from the LEF/DEF map of {lyt}")
    return names


def classify(name, extra_classes):
    """Mask class of a layer name such as 'M3 drawing', 'M3.PIN' or 'GCut drawing', or None."""
    if name in extra_classes:
        return extra_classes[name]
    words = name.replace(".", " ").split()
    if not words:
        return None
    layer = words[0].lower()
    purpose = " ".join(words[1:]).lower() or "drawing"
    if purpose in OTHER_PURPOSES or layer in MARKER_LAYERS:
        return "other"
    if purpose not in MASK_PURPOSES:
        return None
    if layer in BASE_LAYERS:
        return "base"
    if re.fullmatch(r"m\d+", layer):
        return "metal"
    match = re.fullmatch(r"v(\d+)", layer)
    if match and int(match.group(1)) >= 1:
        return "via"
    return None


# Reading and counting

def read_gds(path, top_name):
    log(f"reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{path} has no cell {top_name}")
    if top.parent_cells():
        raise CheckError(f"{top_name} is not a top cell in {path}")
    log(f"{path}: {top_name} {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um, "
        f"{len(list(top.called_cells())) + 1} cells, database unit {layout.dbu} um")
    return layout, top


def flat_counts(layout, top):
    """Flat shape and text counts per (layer, datatype) under the top cell, from the cell counts and the
    number of times each cell is placed."""
    placed = collections.Counter({top.cell_index(): 1})
    under = set(top.called_cells()) | {top.cell_index()}
    for index in layout.each_cell_top_down():
        if index not in under or not placed[index]:
            continue
        for instance in layout.cell(index).each_inst():
            placed[instance.cell_index] += placed[index] * instance.size()
    shapes = collections.Counter()
    texts = collections.Counter()
    for info_index in layout.layer_indexes():
        info = layout.get_info(info_index)
        key = (info.layer, info.datatype)
        for index, count in placed.items():
            container = layout.cell(index).shapes(info_index)
            if container.is_empty():
                continue
            own_texts = sum(1 for _ in container.each(db.Shapes.STexts))
            shapes[key] += (container.size() - own_texts) * count
            texts[key] += own_texts * count
    return shapes, texts


def layer_index(layout, key):
    """Index of a layer, made empty where the layout lacks it."""
    index = layout.find_layer(key[0], key[1])
    return index if index is not None else layout.layer(key[0], key[1])


# Hierarchical screen

class Screen:
    """Area of a cell outside of which both layouts are the same when flattened, with cells paired by
    name. It covers the difference of the cell's own shapes and texts, the boxes of instances found in one
    layout only (a moved instance is found in both, at two places) and the areas of differing children
    at each of their instances."""

    def __init__(self, base, revised, keys):
        self.base, self.revised = base, revised
        self.keys = keys
        self.base_layers = {key: layer_index(base, key) for key in keys}
        self.revised_layers = {key: layer_index(revised, key) for key in keys}
        self.areas = {}
        self.cells_compared = 0
        self.cells_differing = 0

    def own_texts(self, cell, layers):
        found = collections.Counter()
        for key, index in layers.items():
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                found[(key, text.string, text.x, text.y)] += 1
        return found

    def instances(self, layout, cell):
        found = collections.defaultdict(list)
        for instance in cell.each_inst():
            array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
            found[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)].append(instance)
        return found

    def area(self, name):
        if name in self.areas:
            return self.areas[name]
        base_cell = self.base.cell(name)
        revised_cell = self.revised.cell(name)
        area = db.Region()

        # own shapes
        for key in self.keys:
            difference = (db.Region(base_cell.shapes(self.base_layers[key]))
                          ^ db.Region(revised_cell.shapes(self.revised_layers[key])))
            for polygon in difference.each():
                area.insert(polygon.bbox().enlarged(1, 1))

        # own texts
        base_texts = self.own_texts(base_cell, self.base_layers)
        revised_texts = self.own_texts(revised_cell, self.revised_layers)
        for (_, _, x, y) in (base_texts - revised_texts) + (revised_texts - base_texts):
            area.insert(db.Box(x - 1, y - 1, x + 1, y + 1))

        # instances of one layout only, and children that differ
        base_instances = self.instances(self.base, base_cell)
        revised_instances = self.instances(self.revised, revised_cell)
        for placement in set(base_instances) | set(revised_instances):
            left = base_instances.get(placement, [])
            right = revised_instances.get(placement, [])
            for instance in left[len(right):] + right[len(left):]:
                box = instance.bbox()
                if not box.empty():
                    area.insert(box)
            child = placement[0]
            matched = left[:len(right)]
            if not matched or self.revised.cell(child) is None:
                continue
            child_area = self.area(child)
            if child_area.is_empty():
                continue
            for instance in matched:
                for transformation in instance.cell_inst.each_cplx_trans():
                    area.insert(child_area.transformed(transformation))

        area.merge()
        self.areas[name] = area
        self.cells_compared += 1
        if not area.is_empty():
            self.cells_differing += 1
        return area


# Flat XOR

def xor_layers(base, base_top, revised, revised_top, keys, area, tile_um, threads):
    """Flat XOR of every layer by tiles, limited to the area when one is given. Returns the merged
    difference and the differing texts per layer."""
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    if area is not None:
        processor.input("area", area)
    outputs = {}
    script = []
    for number, key in enumerate(keys):
        base_index = layer_index(base, key)
        revised_index = layer_index(revised, key)
        if area is None:
            processor.input(f"base{number}", base, base_top.cell_index(), base_index)
            processor.input(f"revised{number}", revised, revised_top.cell_index(), revised_index)
            script.append(f"_output(difference{number}, base{number} ^ revised{number})")
        else:
            processor.input(f"base{number}", db.RecursiveShapeIterator(base, base_top, base_index, area, False))
            processor.input(f"revised{number}",
                            db.RecursiveShapeIterator(revised, revised_top, revised_index, area, False))
            # Clip to the area, since a shape that only touches it is read in one layout and may be cut
            # into other pieces in the other.
            script.append(f"_output(difference{number}, (base{number} ^ revised{number}) & area)")
        outputs[key] = db.Region()
        processor.output(f"difference{number}", outputs[key])
    processor.queue("; ".join(script))
    processor.execute("mask XOR")
    differences = {key: region.merged() for key, region in outputs.items()}

    # texts, compared by string and place
    texts = {}
    for key in keys:
        found = []
        for layout, top in ((base, base_top), (revised, revised_top)):
            index = layer_index(layout, key)
            if area is None:
                iterator = top.begin_shapes_rec(index)
            else:
                iterator = db.RecursiveShapeIterator(layout, top, index, area, False)
            iterator.shape_flags = db.Shapes.STexts
            counter = collections.Counter()
            while not iterator.at_end():
                text = iterator.shape().text.transformed(iterator.trans())
                counter[(text.string, text.x, text.y)] += 1
                iterator.next()
            found.append(counter)
        texts[key] = sum(((found[0] - found[1]) + (found[1] - found[0])).values())
    return differences, texts


# Picture

PICTURE_STYLES = [
    # name, frame colour, fill colour, dither pattern
    ("rows", 0xC8C8C8, 0xE4E4E4, 0),
    ("other", 0x808080, 0x808080, 0),
    ("metal", 0x2040A0, 0x4070E0, 0),
    ("via", 0x107020, 0x30C040, 0),
    ("base", 0xC01010, 0xF03030, 0),
    ("outline", 0x000000, 0xFFFFFF, 1),
]


def draw_picture(path, width, base, base_top, rows_key, differences, classes, mark_um):
    layout = db.Layout()
    layout.dbu = base.dbu
    cell = layout.create_cell("mask_diff")
    layers = {name: layout.layer(number + 1, 0) for number, (name, *_) in enumerate(PICTURE_STYLES)}

    # cell rows from the kit's boundary layer
    if rows_key is not None:
        rows = db.Region(base_top.begin_shapes_rec(layer_index(base, rows_key)))
        cell.shapes(layers["rows"]).insert(rows.merged())

    # differences, enlarged to show at this scale
    mark = max(1, round(mark_um / base.dbu))
    drawn = collections.Counter()
    for key, region in differences.items():
        if region.is_empty():
            continue
        cell.shapes(layers[classes[key]]).insert(region.sized(mark).merged())
        drawn[classes[key]] += region.count()

    box = base_top.bbox()
    border = max(1, round(0.4 / base.dbu))
    cell.shapes(layers["outline"]).insert(db.Path([box.p1, db.Point(box.left, box.top), box.p2,
                                                  db.Point(box.right, box.bottom), box.p1], border))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for number, (name, frame, fill, dither) in enumerate(PICTURE_STYLES):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    frame = box.enlarged(2 * border, 2 * border)
    view.zoom_box(frame.to_dtype(base.dbu))
    height = max(1, round(width * frame.height() / frame.width()))
    view.save_image(path, width, height)
    log(f"wrote {path} ({width} x {height} pixels): differing shapes in red (base), blue (metal), "
        f"green (via) and grey (other), enlarged by {mark_um} um; "
        + ", ".join(f"{count} {name}" for name, count in sorted(drawn.items())))


# Comparison

def compare(args):
    try:
        names = kit_layer_names(args.lyp, args.lyt)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer map: {error}")
    extra_classes = {}
    for entry in args.layer:
        match = re.fullmatch(r"(\d+)/(\d+):([^:]+):(base|metal|via|other)", entry)
        if not match:
            raise CheckError(f"--layer {entry} is not LAYER/DATATYPE:NAME:CLASS")
        key = (int(match.group(1)), int(match.group(2)))
        if key in names:
            raise CheckError(f"--layer {entry}: the kit names {key[0]}/{key[1]} {names[key]} already")
        names[key] = match.group(3)
        extra_classes[match.group(3)] = match.group(4)

    base, base_top = read_gds(args.base, args.top)
    revised, revised_top = read_gds(args.revised, args.revised_top or args.top)
    if not math.isclose(base.dbu, revised.dbu):
        raise CheckError(f"database units differ: {base.dbu} and {revised.dbu} um")

    # layers in use in either layout
    log("counting shapes")
    base_shapes, base_texts = flat_counts(base, base_top)
    revised_shapes, revised_texts = flat_counts(revised, revised_top)
    keys = sorted(key for key in set(base_shapes) | set(base_texts) | set(revised_shapes) | set(revised_texts)
                  if base_shapes[key] or base_texts[key] or revised_shapes[key] or revised_texts[key])
    log(f"{len(keys)} layers in use, {sum(base_shapes.values())} shapes in the base, "
        f"{sum(revised_shapes.values())} in the revision ({elapsed()})")

    # classes
    classes = {}
    unknown = []
    for key in keys:
        name = names.get(key)
        classes[key] = classify(name, extra_classes) if name else None
        if classes[key] is None:
            unknown.append(key)

    # where the layouts can differ
    area = None
    if not args.flat:
        if base_top.name != revised_top.name:
            raise CheckError("the hierarchical comparison pairs cells by name, so the top cells must have one "
                             "name (use --flat)")
        log("comparing the hierarchies cell by cell")
        screen = Screen(base, revised, keys)
        area = screen.area(base_top.name)
        log(f"{screen.cells_compared} cells compared, {screen.cells_differing} differ, "
            f"{area.count()} boxes of {area.area() * base.dbu ** 2:.3f} um2 to compare flat ({elapsed()})")
    else:
        log("comparing the flat layouts")

    # flat XOR
    log(f"XOR of {len(keys)} layers in {args.tile} um tiles with {args.threads} threads")
    if area is not None and area.is_empty():
        differences = {key: db.Region() for key in keys}
        texts = {key: 0 for key in keys}
    else:
        differences, texts = xor_layers(base, base_top, revised, revised_top, keys, area, args.tile, args.threads)
    log(f"XOR done ({elapsed()})")

    # table
    rows = []
    for key in keys:
        region = differences[key]
        rows.append({
            "layer": names.get(key, ""),
            "gds": f"{key[0]}/{key[1]}",
            "class": classes[key] or "unclassified",
            "base_shapes": base_shapes[key],
            "revised_shapes": revised_shapes[key],
            "differing_shapes": region.count(),
            "differing_area_um2": f"{region.area() * base.dbu ** 2:.4f}",
            "base_texts": base_texts[key],
            "revised_texts": revised_texts[key],
            "differing_texts": texts[key],
        })
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            handle.write(f"# Mask layers of {args.revised} ({revised_top.name}) against {args.base} "
                         f"({base_top.name}); generated by scripts/mask_diff.py (make mask-diff), do not edit\n")
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["layer"])
            writer.writeheader()
            writer.writerows(rows)
        log(f"wrote {args.csv}")
    print_table(rows)

    if args.png:
        rows_key = next((key for key in keys if (names.get(key) or "").lower().startswith("boundary")), None)
        draw_picture(args.png, args.width, base, base_top, rows_key, differences,
                     {key: classes[key] or "other" for key in keys}, args.mark)

    # verdict
    failures = []
    for key in unknown:
        failures.append(f"layer {key[0]}/{key[1]} ({names.get(key) or 'no name in the kit'}) has no mask class")
    for row in rows:
        if row["class"] == "base" and row["differing_shapes"]:
            failures.append(f"base layer {row['layer']} ({row['gds']}) differs in {row['differing_shapes']} shapes, "
                            f"{row['differing_area_um2']} um2")
    by_class = collections.Counter(row["class"] for row in rows if row["differing_shapes"])
    summary = ", ".join(f"{by_class[name]} {name}" for name in CLASS_ORDER if by_class[name]) or "none"
    labels = sum(row["differing_texts"] for row in rows)
    log(f"layers that differ: {summary}; differing text labels: {labels}")
    log(f"run time {elapsed()}, peak memory "
        f"{resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024:.0f} MB")
    for failure in failures:
        log(f"FAIL: {failure}")
    if unknown:
        log(f"FAIL: {len(unknown)} layers of {args.base} or {args.revised} could not be classified")
        return 1
    if failures:
        log(f"FAIL: {revised_top.name} of {args.revised} is not a metal-only change of {args.base}")
        return 1
    log(f"PASS: {revised_top.name} differs from the base in metal, via and non-mask layers only")
    return 0


def print_table(rows):
    columns = [("layer", "layer"), ("gds", "gds"), ("class", "class"), ("base_shapes", "base"),
               ("revised_shapes", "revised"), ("differing_shapes", "differing"), ("differing_area_um2", "um2"),
               ("differing_texts", "texts")]
    widths = [max([len(title)] + [len(str(row[field])) for row in rows]) for field, title in columns]
    print("  ".join(title.ljust(width) for (_, title), width in zip(columns, widths)))
    for row in rows:
        print("  ".join(str(row[field]).ljust(width) for (field, _), width in zip(columns, widths)))
    sys.stdout.flush()


# Moved copy for the check's failing case

def move_cell(args):
    layout, top = read_gds(args.gds, args.top)
    try:
        names = kit_layer_names(args.lyp, args.lyt)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read the kit's layer map: {error}")
    active = next((key for key, name in names.items() if name.lower() == "active drawing"), None)
    if active is None:
        raise CheckError("the kit's layer map names no active layer")
    active_index = layout.find_layer(*active)
    if active_index is None:
        raise CheckError(f"{args.gds} has no active layer")

    # the logic cell nearest the centre
    centre = top.bbox().center()
    chosen = None
    for instance in top.each_inst():
        child = instance.cell
        if child.child_cells() or child.shapes(active_index).is_empty() \
                or re.match(r"(FILLER|DECAP|TAPCELL)", child.name):
            continue
        distance = instance.bbox().center().distance(centre)
        if chosen is None or distance < chosen[0]:
            chosen = (distance, instance)
    if chosen is None:
        raise CheckError(f"{args.top} places no logic cell")
    instance = chosen[1]
    place = instance.dcplx_trans.disp
    instance.transform(db.DTrans(args.shift, 0))
    log(f"moved {instance.cell.name} at ({place.x:.3f}, {place.y:.3f}) um by {args.shift} um in x")
    layout.write(args.out)
    log(f"wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    compare_parser = commands.add_parser("compare", help="XOR two GDS layer by layer and fail on a base layer")
    compare_parser.add_argument("base")
    compare_parser.add_argument("revised")
    compare_parser.add_argument("--top", required=True, help="top cell")
    compare_parser.add_argument("--revised-top", help="top cell of the revision, if it has another name")
    compare_parser.add_argument("--lyp", required=True, help="layer properties of the kit")
    compare_parser.add_argument("--lyt", required=True, help="technology of the kit, with its LEF/DEF layer map")
    compare_parser.add_argument("--layer", action="append", default=[],
                                help="LAYER/DATATYPE:NAME:CLASS of a layer that the kit does not name")
    compare_parser.add_argument("--csv", help="table to write")
    compare_parser.add_argument("--png", help="picture of the differences to write")
    compare_parser.add_argument("--width", type=int, default=900)
    compare_parser.add_argument("--mark", type=float, default=0.4, help="um by which differences are drawn larger")
    compare_parser.add_argument("--flat", action="store_true", help="XOR the whole flat layouts")
    compare_parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    compare_parser.add_argument("--threads", type=int, default=4)

    move_parser = commands.add_parser("move", help="copy a GDS with the logic cell nearest its centre moved")
    move_parser.add_argument("gds")
    move_parser.add_argument("out")
    move_parser.add_argument("--top", required=True)
    move_parser.add_argument("--lyp", required=True)
    move_parser.add_argument("--lyt", required=True)
    move_parser.add_argument("--shift", type=float, required=True, help="move in x, um")

    args = parser.parse_args()
    try:
        return compare(args) if args.command == "compare" else move_cell(args)
    except CheckError as error:
        log(f"FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
