#!/usr/bin/env python3
"""Static IR drop of the top's grid at the partitions' pins."""

import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys

import numpy as np

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
NETS = ("VDD", "VSS")
GRID_LAYERS = ("M6", "M7", "M8", "M9")
SOURCE_LAYER = "M9"
CURRENT_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,"
                  "Node1 Y location,Current")
EDGE_UM = 0.0005
ORIENTATIONS = {
    "R0": ((1, 0), (0, 1)), "R90": ((0, -1), (1, 0)), "R180": ((-1, 0), (0, -1)), "R270": ((0, 1), (-1, 0)),
    "MY": ((-1, 0), (0, 1)), "MYR90": ((0, -1), (-1, 0)), "MX": ((1, 0), (0, -1)), "MXR90": ((0, 1), (1, 0)),
}


class InputError(Exception):
    pass


def log(message):
    print(f"ir_feed: {message}", flush=True)


# kit resistances

def read_kit_resistance(rc_path, rcx_path):
    """Sheet resistance of each grid layer (ohm/square) and resistance of one cut (ohm)."""
    per_length, per_cut, widths, rcx_per_length = {}, {}, {}, {}
    for path in (rc_path, rcx_path):
        if not os.path.exists(path):
            raise InputError(f"{path} is missing")
    with open(rc_path) as handle:
        for line in handle:
            layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", line)
            via = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            try:
                if layer:
                    per_length[layer.group(1)] = float(layer.group(2))
                elif via:
                    per_cut[via.group(1)] = float(via.group(2))
            except ValueError:
                raise InputError(f"{rc_path}: resistance not understood: {line.strip()}")

    # The extraction rules give the first row of each layer's RESOVER table at the layer's minimum width.
    with open(rcx_path) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        table = re.match(r"Metal (\d+) RESOVER 0$", line)
        if not table:
            continue
        width = re.match(r"DIST count \d+ width (\S+)", lines[index + 1])
        row = lines[index + 2].split() if index + 2 < len(lines) else []
        layer = f"M{table.group(1)}"
        try:
            widths[layer] = float(width.group(1))
            rcx_per_length[layer] = float(row[3])
        except (AttributeError, IndexError, ValueError):
            raise InputError(f"{rcx_path}:{index + 1}: RESOVER table not understood")

    # Both files are in the kit's Liberty units, kohm per um and kohm a cut.
    sheet, sources = {}, {}
    for layer in GRID_LAYERS:
        if layer not in widths:
            raise InputError(f"{rcx_path} has no resistance table for {layer}")
        if layer in per_length:
            value, sources[layer] = per_length[layer], os.path.basename(rc_path)
        else:
            value, sources[layer] = rcx_per_length[layer], os.path.basename(rcx_path)
        sheet[layer] = value * 1000.0 * widths[layer]
        cross = f", extraction rules {rcx_per_length[layer]:.4g}" if layer in per_length else ""
        log(f"{layer}: {value:.4g} kohm/um at {widths[layer]} um from {sources[layer]}{cross}, "
            f"{sheet[layer] * 1000:.1f} mohm/sq")
    cut = {}
    for bottom in GRID_LAYERS[:-1]:
        name = f"V{bottom[1:]}"
        if name not in per_cut:
            raise InputError(f"{rc_path} gives no resistance for {name}")
        cut[name] = per_cut[name] * 1000.0
        log(f"{name}: {cut[name]:.2f} ohm a cut from {os.path.basename(rc_path)}")
    return sheet, cut


# layout dump and abstracts

def run_dump(args, dump_path):
    if not os.path.exists(args.odb):
        raise InputError(f"{args.odb} is missing")
    environment = dict(os.environ, IR_FEED_ODB=args.odb, IR_FEED_DUMP=dump_path)
    log_path = os.path.join(args.work, "dump.log")
    log(f"dumping the supply grid of {args.odb}")
    try:
        with open(log_path, "w") as handle:
            status = subprocess.run(args.pnr.split() + [os.path.join(SCRIPTS, "ir_feed_dump.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        raise InputError(f"the dump timed out after {args.timeout} s, log in {log_path}")
    if status != 0 or not os.path.exists(dump_path):
        raise InputError(f"the dump ended with {status}, log in {log_path}")


def read_dump(path):
    if not os.path.exists(path):
        raise InputError(f"{path} is missing")
    layout = {"wires": [], "vias": [], "viadefs": {}, "insts": [], "units": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                kind = fields[0] if fields else ""
                if kind == "units" and len(fields) == 2:
                    layout["units"] = int(fields[1])
                elif kind == "die" and len(fields) == 5:
                    layout["die"] = tuple(int(value) for value in fields[1:])
                elif kind == "viadef" and len(fields) == 6:
                    layout["viadefs"][fields[1]] = (fields[2], fields[3], fields[4], int(fields[5]))
                elif kind == "wire" and len(fields) == 7:
                    layout["wires"].append((fields[1], fields[2]) + tuple(int(value) for value in fields[3:]))
                elif kind == "via" and len(fields) == 5:
                    layout["vias"].append((fields[1], fields[2], int(fields[3]), int(fields[4])))
                elif kind == "inst" and len(fields) == 10:
                    layout["insts"].append((fields[1], fields[2], fields[3]) +
                                           tuple(int(value) for value in fields[4:]))
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: line not understood: {line.strip()}")
    if layout["units"] is None:
        raise InputError(f"{path} gives no database units")
    for net, name, _, _ in layout["vias"]:
        if name not in layout["viadefs"]:
            raise InputError(f"{path}: via {name} of {net} is not defined")
    return layout


def read_lef_pins(path):
    """Size and supply pin rectangles (um) of every macro in a LEF."""
    if not os.path.exists(path):
        raise InputError(f"{path} is missing")
    macros, macro, pin, layer = {}, None, None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.replace(";", " ; ").split()
            if not fields:
                continue
            try:
                macro, pin, layer = lef_line(fields, macros, macro, pin, layer, path, number)
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: line not understood: {line.strip()}")
    return macros


def lef_line(fields, macros, macro, pin, layer, path, number):
    if fields[0] == "MACRO":
        macro = {"size": None, "pins": {net: [] for net in NETS}}
        macros[fields[1]] = macro
    elif macro is None:
        pass
    elif fields[0] == "SIZE":
        macro["size"] = (float(fields[1]), float(fields[3]))
    elif fields[0] == "ORIGIN" and (float(fields[1]) != 0 or float(fields[2]) != 0):
        raise InputError(f"{path}:{number}: a macro origin away from 0 0 is not handled")
    elif fields[0] == "PIN":
        pin = fields[1] if fields[1] in NETS else None
    elif fields[0] == "END" and len(fields) > 1 and fields[1] in NETS:
        pin = None
    elif pin and fields[0] == "LAYER":
        layer = fields[1]
    elif pin and fields[0] in ("POLYGON", "VIA", "PATH"):
        raise InputError(f"{path}:{number}: {fields[0]} in supply pin {pin} is not handled")
    elif pin and fields[0] == "RECT":
        macro["pins"][pin].append((layer, tuple(float(value) for value in fields[1:5])))
    return macro, pin, layer


def layer_level(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else -1


def pin_shapes(macros, master, net):
    """Layer and rectangles (um) of a net's pin shapes on their highest layer, in the LEF's order."""
    rectangles = macros[master]["pins"][net]
    if not rectangles:
        raise InputError(f"{master} has no {net} pin in its LEF")
    layer = max((shape_layer for shape_layer, _ in rectangles), key=layer_level)
    if layer not in GRID_LAYERS:
        raise InputError(f"{master}: the {net} pins' highest layer {layer} is not in the top's grid")
    return layer, [box for shape_layer, box in rectangles if shape_layer == layer]


def shape_label(net, layer, shapes, number):
    x0, y0, x1, y1 = shapes[number]
    return f"{net} pin shape {number + 1} of {len(shapes)} ({layer} {x0:g} {y0:g} {x1:g} {y1:g})"


def place_pins(layout, macros, units):
    """Placement of each partition instance, and its pin shapes in die coordinates (database units)."""
    placed = []
    for name, master, orient, x, y, x0, y0, x1, y1 in layout["insts"]:
        if master not in macros:
            raise InputError(f"{name}: no LEF given for {master}")
        if orient not in ORIENTATIONS:
            raise InputError(f"{name}: orientation {orient} not understood")
        width, height = (round(value * units) for value in macros[master]["size"])
        matrix = ORIENTATIONS[orient]
        (a, b), (c, d) = matrix
        corners = [(a * px + b * py, c * px + d * py) for px, py in ((0, 0), (width, height))]
        shift = (x - min(px for px, _ in corners), y - min(py for _, py in corners))
        if max(px for px, _ in corners) - min(px for px, _ in corners) != x1 - x0 or \
                max(py for _, py in corners) - min(py for _, py in corners) != y1 - y0:
            raise InputError(f"{name}: LEF size of {master} does not match the placed box")
        partition = {"name": name, "master": master, "orient": orient, "matrix": matrix, "shift": shift,
                     "units": units, "pins": {}, "layer": {}, "size": macros[master]["size"][0]}
        for net in NETS:
            layer, shapes = pin_shapes(macros, master, net)
            rectangles = []
            for box in shapes:
                points = to_top(partition, np.array([box[:2], box[2:]]))
                rectangles.append((int(points[:, 0].min()), int(points[:, 1].min()),
                                   int(points[:, 0].max()), int(points[:, 1].max())))
            partition["pins"][net] = rectangles
            partition["layer"][net] = layer
        placed.append(partition)
    if not placed:
        raise InputError("the layout holds no partition instance")
    return placed


def to_top(partition, points):
    """Points (um) in the partition's own coordinates to the top's, in database units."""
    (a, b), (c, d) = partition["matrix"]
    scaled = np.rint(np.asarray(points, float) * partition["units"]).astype(np.int64)
    return np.column_stack((a * scaled[:, 0] + b * scaled[:, 1] + partition["shift"][0],
                            c * scaled[:, 0] + d * scaled[:, 1] + partition["shift"][1]))


# partitions' own sign-off runs

def check_layout(master, folder, layout, size):
    """Verdict and power of a partition's run, after making sure that the run judged this layout."""
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        inputs = dict(report["inputs"])
    except OSError as error:
        raise InputError(f"{master}: {report_path} not read ({error.strerror})")
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{master}: {report_path} is not a sign-off report with its inputs")

    # The currents must come from a run on the layout that the top placed, so compare the DEF's hash.
    digest = hashlib.sha256()
    try:
        with open(layout, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise InputError(f"{master}: {layout} not read ({error.strerror})")
    judged = sorted(name for name, value in inputs.items() if name.endswith(".def") and value == digest.hexdigest())
    if not judged:
        raise InputError(f"{master}: the run in {folder} did not judge {layout} "
                         f"(sha256 {digest.hexdigest()[:12]}), so its currents belong to another layout")

    # The run's coordinates are the DEF's, which must start at the LEF's origin.
    units, die = None, None
    with open(layout) as handle:
        for line in handle:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(fields[3])
            elif fields[:1] == ["DIEAREA"]:
                die = tuple(int(fields[index]) for index in (2, 3, 6, 7))
                break
    if units is None or die != (0, 0, round(size[0] * units), round(size[1] * units)):
        raise InputError(f"{master}: the die of {layout} is not the LEF's outline from 0 0")
    power = report.get("figures", {}).get("power_mw")
    return report.get("verdict", "no verdict"), judged, power


def read_pin_currents(master, path, net, layer, shapes):
    """Rows from a point on each pin shape to a point off it: where each shape's current goes in."""
    def shape_of(x, y):
        for number, (x0, y0, x1, y1) in enumerate(shapes):
            if x0 - EDGE_UM <= x <= x1 + EDGE_UM and y0 - EDGE_UM <= y <= y1 + EDGE_UM:
                return number
        return None

    entries = [[] for _ in shapes]
    counts = {"rows": 0, "along": 0, "off": 0}
    if not os.path.exists(path):
        raise InputError(f"{master}: {path} is missing")
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\r\n")
            if header != CURRENT_HEADER:
                raise InputError(f"{master}: {path}:1: header not understood: {header[:100]}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\r\n").split(",")
                try:
                    if len(fields) != 7 or not fields[0] or not fields[3]:
                        raise ValueError
                    x0, y0, x1, y1, amps = (float(fields[index]) for index in (1, 2, 4, 5, 6))
                    if not all(math.isfinite(value) for value in (x0, y0, x1, y1, amps)):
                        raise ValueError
                except ValueError:
                    raise InputError(f"{master}: {path}:{number}: line not understood: {line.strip()[:100]}")
                counts["rows"] += 1
                if fields[0] != layer and fields[3] != layer:
                    continue
                first = shape_of(x0, y0) if fields[0] == layer else None
                second = shape_of(x1, y1) if fields[3] == layer else None
                if first is not None and first == second:
                    counts["along"] += 1
                elif first is not None and second is not None:
                    raise InputError(f"{master}: {path}:{number}: a row joins two pin shapes")
                elif first is not None:
                    entries[first].append((x0, y0, abs(amps)))
                elif second is not None:
                    entries[second].append((x1, y1, abs(amps)))
                else:
                    counts["off"] += 1
    except OSError as error:
        raise InputError(f"{master}: {path} not read ({error.strerror})")
    except UnicodeDecodeError:
        raise InputError(f"{master}: {path} is not text")
    if counts["rows"] == 0:
        raise InputError(f"{master}: {path} holds no row")

    missing = [shape_label(net, layer, shapes, number) for number, rows in enumerate(entries) if not rows]
    if missing:
        raise InputError(f"{master}: {path} has no row on {', '.join(missing)}, which its LEF has")
    shape_rows = [(np.array([row[:2] for row in rows]), np.array([row[2] for row in rows])) for rows in entries]
    return shape_rows, counts


def read_runs(args, macros, masters):
    """Pin shape currents of each partition's own sign-off run, by master and net."""
    folders = named_paths(args.run, "--run", "MASTER=FOLDER")
    layouts = named_paths(args.layout, "--layout", "MASTER=DEF")
    unused = sorted((set(folders) | set(layouts)) - set(masters))
    if unused:
        raise InputError(f"a run or layout given for {', '.join(unused)}, which the top does not place")
    runs = {}
    for master in masters:
        if master not in folders or master not in layouts:
            raise InputError(f"give --run and --layout for {master}")
        folder = folders[master]
        verdict, judged, power = check_layout(master, folder, layouts[master], macros[master]["size"])
        log(f"{master}: run {folder} ({verdict}) judged {', '.join(judged)}, the same as {layouts[master]}")
        runs[master] = {}
        for net in NETS:
            layer, shapes = pin_shapes(macros, master, net)
            path = os.path.join(folder, "ir", f"{net}.current.csv")
            shape_rows, counts = read_pin_currents(master, path, net, layer, shapes)
            totals = np.array([amps.sum() for _, amps in shape_rows])
            total = totals.sum()
            runs[master][net] = {"shapes": shape_rows, "total": total}
            order = np.argsort(totals)[::-1]
            half = (len(shapes) + 1) // 2
            log(f"{master}: {net}: {total * 1000:.2f} mA through {len(shapes)} pin shapes on {layer}, in "
                f"{sum(len(amps) for _, amps in shape_rows)} rows of {counts['rows']} "
                f"({counts['along']} along the shapes, {counts['off']} on {layer} off them)")
            log(f"{master}: {net}: the busiest, {shape_label(net, layer, shapes, order[0])}, carries "
                f"{100 * totals[order[0]] / total:.1f}% ({totals[order[0]] * 1000:.2f} mA), the busiest {half} carry "
                f"{100 * totals[order[:half]].sum() / total:.1f}%, an even share is {100 / len(shapes):.1f}%")

        # The currents are taken as they are. The run's power is printed beside them as a cross-check.
        if power is None:
            log(f"{master}: the run's report gives no power to compare")
        else:
            expected = power / 1000.0 / args.supply
            offsets = ", ".join(f"{net} {round(100 * (runs[master][net]['total'] / expected - 1), 2) + 0.0:+.2f}%"
                                for net in NETS)
            log(f"{master}: the run's {power:.2f} mW is {expected * 1000:.2f} mA at {args.supply} V, and the "
                f"current read differs by {offsets}; nothing is scaled")
    return runs


def named_paths(items, option, form):
    paths = {}
    for item in items:
        name, _, path = item.partition("=")
        if not name or not path:
            raise InputError(f"{option} {item} not understood, give {form}")
        paths[name] = path
    return paths


# mesh of one net

class Mesh:
    def __init__(self):
        self.position, self.layer, self.owner = [], [], []
        self.parent = []
        self.keys = {}
        self.edges = []
        self.kinds = []
        self.widths = []

    def node(self, shape, along, point, layer, owner):
        key = (shape, along)
        if key not in self.keys:
            self.keys[key] = len(self.position)
            self.position.append(point)
            self.layer.append(layer)
            self.owner.append(owner)
            self.parent.append(len(self.parent))
        return self.keys[key]

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def shape_node(mesh, shapes, index, x, y):
    layer, x0, y0, x1, y1, owner = shapes[index][:6]
    if x1 - x0 >= y1 - y0:
        along = min(max(x, x0), x1)
        point = (along, (y0 + y1) // 2)
    else:
        along = min(max(y, y0), y1)
        point = ((x0 + x1) // 2, along)
    return mesh.node(index, along, point, layer, owner)


def containing(boxes, x, y):
    hits = np.nonzero((boxes[:, 0] <= x) & (x <= boxes[:, 2]) & (boxes[:, 1] <= y) & (y <= boxes[:, 3]))[0]
    return hits


def build_mesh(net, layout, partitions, runs, sheet, cut):
    shapes = [(layer, x0, y0, x1, y1, -1, -1) for wire_net, layer, x0, y0, x1, y1 in layout["wires"]
              if wire_net == net and layer in GRID_LAYERS]
    pin_shape = {}
    for index, partition in enumerate(partitions):
        for number, (x0, y0, x1, y1) in enumerate(partition["pins"][net]):
            pin_shape[index, number] = len(shapes)
            shapes.append((partition["layer"][net], x0, y0, x1, y1, index, number))
    by_layer = {}
    for index, shape in enumerate(shapes):
        by_layer.setdefault(shape[0], []).append(index)
    boxes = {layer: np.array([shapes[i][1:5] for i in members]) for layer, members in by_layer.items()}
    owners = {layer: np.array([shapes[i][5] for i in members]) for layer, members in by_layer.items()}
    mesh = Mesh()
    counts = {"vias": 0, "dangling": 0, "merged": 0}
    landings = [[[] for _ in partition["pins"][net]] for partition in partitions]
    risers = [[] for _ in partitions]

    # vias, landing on a partition's pin shape where there is one
    for via_net, name, x, y in layout["vias"]:
        bottom, cut_layer, top, cuts = layout["viadefs"][name]
        if via_net != net or cut_layer not in cut or bottom not in GRID_LAYERS or top not in GRID_LAYERS:
            continue
        ends = []
        for layer in (bottom, top):
            hits = containing(boxes[layer], x, y) if layer in boxes else []
            if len(hits):
                best = hits[np.argmax(owners[layer][hits])]
                ends.append(by_layer[layer][best])
        if len(ends) != 2:
            counts["dangling"] += 1
            continue
        lower = shape_node(mesh, shapes, ends[0], x, y)
        upper = shape_node(mesh, shapes, ends[1], x, y)
        mesh.edges.append((lower, upper, cut[cut_layer] / cuts))
        mesh.kinds.append(cut_layer)
        mesh.widths.append(cuts)
        counts["vias"] += 1
        owner, number = shapes[ends[0]][5:7]
        if owner >= 0:
            landings[owner][number].append(lower)
            risers[owner].append(len(mesh.edges) - 1)

    # touching shapes of one layer are joined at their overlap
    for layer, members in by_layer.items():
        box = boxes[layer]
        for position, index in enumerate(members):
            others = np.nonzero((box[:, 0] <= box[position, 2]) & (box[position, 0] <= box[:, 2]) &
                                (box[:, 1] <= box[position, 3]) & (box[position, 1] <= box[:, 3]))[0]
            for other in others[others > position]:
                x = (max(box[position, 0], box[other, 0]) + min(box[position, 2], box[other, 2])) // 2
                y = (max(box[position, 1], box[other, 1]) + min(box[position, 3], box[other, 3])) // 2
                mesh.join(shape_node(mesh, shapes, index, x, y), shape_node(mesh, shapes, members[other], x, y))
                counts["merged"] += 1

    # Give each row of a partition's run a node of its own on the pin shape, where the row takes its current
    # in. Its current then reaches the top's landings along the shape, so the shape's own drop shows too.
    counts["grid"] = len(mesh.position)
    points = [[] for _ in partitions]
    for index, partition in enumerate(partitions):
        for number, (rows, _) in enumerate(runs[partition["master"]][net]["shapes"]):
            placed = to_top(partition, rows)
            points[index].append(np.array([shape_node(mesh, shapes, pin_shape[index, number], int(x), int(y))
                                           for x, y in placed]))

    # segments between neighbouring nodes of each shape
    along_shape = {}
    for (shape, along), node in mesh.keys.items():
        along_shape.setdefault(shape, []).append((along, node))
    segments = 0
    for shape, nodes in along_shape.items():
        layer, x0, y0, x1, y1 = shapes[shape][:5]
        width = min(x1 - x0, y1 - y0)
        nodes.sort()
        for (start, first), (end, second) in zip(nodes, nodes[1:]):
            mesh.edges.append((first, second, sheet[layer] * (end - start) / width))
            mesh.kinds.append(f"{layer} pin shape" if shapes[shape][5] >= 0 else layer)
            mesh.widths.append(width)
            segments += 1
    counts["segments"] = segments
    return mesh, {"landings": landings, "risers": risers, "points": points}, counts


# solver

def conjugate_gradient(diagonal, rows, columns, conductance, load, tolerance, limit, label):
    """Solve the grounded conductance system; returns the drops and the iteration count, or None."""
    def product(vector):
        result = diagonal * vector
        result -= np.bincount(rows, conductance * vector[columns], minlength=len(vector))
        result -= np.bincount(columns, conductance * vector[rows], minlength=len(vector))
        return result

    drop = np.zeros_like(load)
    residual = load.copy()
    scaled = residual / diagonal
    direction = scaled.copy()
    inner = residual @ scaled
    target = tolerance * np.linalg.norm(load)
    for iteration in range(1, limit + 1):
        moved = product(direction)
        step = inner / (direction @ moved)
        drop += step * direction
        residual -= step * moved
        norm = np.linalg.norm(residual)
        if iteration % 500 == 0:
            log(f"{label}: iteration {iteration}, residual {norm / np.linalg.norm(load):.2e}")
        if norm <= target:
            return drop, iteration
        scaled = residual / diagonal
        next_inner = residual @ scaled
        direction = scaled + (next_inner / inner) * direction
        inner = next_inner
    return None, limit


def solve_net(net, feed, mesh, root, load, partitions, args):
    """Drop of every node (V) under one load, or raises InputError."""
    count = len(mesh.position)
    if not mesh.edges:
        raise InputError(f"{net} has no grid in the dump")
    edges = np.array([(root[first], root[second], 1.0 / resistance) for first, second, resistance in mesh.edges])
    first, second, conductance = edges[:, 0].astype(int), edges[:, 1].astype(int), edges[:, 2]
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]
    layers = np.array(mesh.layer)
    source = np.zeros(count, bool)
    source[root[layers == SOURCE_LAYER]] = True
    if not source.any():
        raise InputError(f"{net} has no {SOURCE_LAYER} strap in the grid, so it has no source")

    # Leave out pieces of grid that reach no strap, and refuse any that carry load.
    group = np.arange(count)
    changed = True
    while changed:
        low = np.minimum(group[first], group[second])
        changed = bool((group[first] != low).any() or (group[second] != low).any())
        np.minimum.at(group, first, low)
        np.minimum.at(group, second, low)
        group = group[group]
    fed = np.zeros(count, bool)
    fed[group[source]] = True
    alive = root == np.arange(count)
    stranded = alive & ~fed[group] & (load > 0)
    if stranded.any():
        where = np.nonzero(stranded)[0]
        names = sorted({partitions[mesh.owner[node]]["name"] for node in where if mesh.owner[node] >= 0})
        raise InputError(f"{net}: {len(where)} loaded nodes have no path to an {SOURCE_LAYER} strap "
                         f"({', '.join(names) or 'top'})")
    floating = int((alive & ~fed[group]).sum())

    # grounded system over the unknown nodes
    unknown = alive & fed[group] & ~source
    index = -np.ones(count, int)
    index[unknown] = np.arange(unknown.sum())
    diagonal = np.zeros(unknown.sum())
    for end in (first, second):
        np.add.at(diagonal, index[end[unknown[end]]], conductance[unknown[end]])
    inner = unknown[first] & unknown[second]
    log(f"{net}: {feed}: solving {unknown.sum()} nodes, {inner.sum()} inner branches, {source.sum()} strap nodes, "
        f"{floating} floating nodes left out")
    solution, iterations = conjugate_gradient(diagonal, index[first[inner]], index[second[inner]],
                                              conductance[inner], load[unknown], args.tolerance,
                                              args.max_iterations, f"{net}: {feed}")
    if solution is None:
        raise InputError(f"{net}: {feed}: conjugate gradient did not reach {args.tolerance:g} "
                         f"in {iterations} iterations")
    drop = np.zeros(count)
    drop[unknown] = solution

    # current back into the straps, against the load
    into_source = source[root[first]] ^ source[root[second]]
    returned = np.sum(conductance[into_source] * np.abs(drop[first[into_source]] - drop[second[into_source]]))
    log(f"{net}: {feed}: converged in {iterations} iterations to {args.tolerance:g}, straps take "
        f"{returned * 1000:.3f} mA of {load.sum() * 1000:.3f} mA")
    if abs(returned - load.sum()) > 1e-4 * load.sum():
        raise InputError(f"{net}: {feed}: strap current differs from the load, the solution is not trusted")
    return drop[root]


# loads

def pin_loads(net, mesh, root, feed, partitions, runs):
    """Each row of a partition's run draws its current at its own point on the pin shape."""
    load = np.zeros(len(mesh.position))
    for index, partition in enumerate(partitions):
        for number, (_, amps) in enumerate(runs[partition["master"]][net]["shapes"]):
            if not feed["landings"][index][number]:
                raise InputError(f"{net}: no via of the top lands on pin shape {number + 1} of {partition['name']}")
            np.add.at(load, root[feed["points"][index][number]], amps)
    return load


def even_loads(net, mesh, root, feed, partitions, runs):
    """Each partition's whole current spread evenly over all its landings, for comparison."""
    load = np.zeros(len(mesh.position))
    for index, partition in enumerate(partitions):
        nodes = np.unique(root[[node for nodes in feed["landings"][index] for node in nodes]])
        if len(nodes) == 0:
            raise InputError(f"{net}: no via of the top lands on the pins of {partition['name']}")
        np.add.at(load, nodes, runs[partition["master"]][net]["total"] / len(nodes))
    return load


def landing_currents(net, mesh, root, feed, drop, partitions, runs):
    """Current up through each partition's landings, from the solution with the runs' currents."""
    for index, partition in enumerate(partitions):
        through = {}
        for edge in feed["risers"][index]:
            lower, upper, resistance = mesh.edges[edge]
            through[root[lower]] = through.get(root[lower], 0.0) + (drop[lower] - drop[upper]) / resistance
        amps = np.array(list(through.values()))
        rows = sum(len(points) for points in feed["points"][index])
        shapes = len(feed["points"][index])
        log(f"{net}: {partition['name']} ({partition['master']} {partition['orient']}): "
            f"{runs[partition['master']][net]['total'] * 1000:.2f} mA in at {rows} points on {shapes} pin shapes, "
            f"up through {len(amps)} landings, largest {amps.max() * 1000:.3f} mA, "
            f"evenly {amps.sum() / len(amps) * 1000:.3f} mA")


# report

def worst(drop, nodes):
    node = nodes[np.argmax(drop[nodes])]
    return node, drop[node]


def print_table(results, partitions, units, supply):
    print(f"\n{'net':4} {'where':12} {'nodes':>6} {'worst mV':>9} {'worst %':>8} {'mean mV':>8} "
          f"{'even mV':>8} {'even %':>7} {'shapes mV':>10}  worst at (um)")
    for net in NETS:
        mesh, feed, counts, drops = results[net]
        position = np.array(mesh.position) / units
        grid = np.arange(counts["grid"])
        rows = [(partition["name"], np.array([node for nodes in feed["landings"][index] for node in nodes]),
                 np.concatenate(feed["points"][index])) for index, partition in enumerate(partitions)]
        rows += [(layer, grid[np.array(mesh.layer[:counts["grid"]]) == layer], None) for layer in GRID_LAYERS[:-1]]
        for name, nodes, points in rows:
            node, value = worst(drops["pins"], nodes)
            _, even = worst(drops["even"], nodes)
            shapes = f"{drops['pins'][points].max() * 1000:10.2f}" if points is not None else f"{'':10}"
            print(f"{net:4} {name:12} {len(nodes):6d} {value * 1000:9.2f} {value / supply * 100:7.2f}% "
                  f"{drops['pins'][nodes].mean() * 1000:8.2f} {even * 1000:8.2f} {even / supply * 100:6.2f}% "
                  f"{shapes}  ({position[node, 0]:.2f}, {position[node, 1]:.2f}) {mesh.layer[node]}")
    print()


PATH_KINDS = ("M6 pin shape", "V6", "M7", "V7", "M8", "V8", "M9")


def own_x(partition, point):
    """x of a top point (database units) in the partition's own coordinates, in um."""
    (a, b), (c, d) = partition["matrix"]
    dx, dy = point[0] - partition["shift"][0], point[1] - partition["shift"][1]
    return (a * dx + c * dy) / partition["units"]


def current_path(mesh, root, drop, start):
    """Drop of each kind of grid piece along the current's path from a load point up to an M9 strap.

    From the point, each step goes to the neighbour that sends it the most current, so the voltage
    rises at every step and the steps add up to the point's whole drop."""
    neighbours = {}
    for (first, second, resistance), kind in zip(mesh.edges, mesh.kinds):
        first, second = root[first], root[second]
        if first != second:
            neighbours.setdefault(first, []).append((second, 1.0 / resistance, kind))
            neighbours.setdefault(second, []).append((first, 1.0 / resistance, kind))
    parts, node, landing = {}, root[start], None
    while mesh.layer[node] != SOURCE_LAYER:
        upstream = [(conductance * (drop[node] - drop[other]), other, kind)
                    for other, conductance, kind in neighbours.get(node, []) if drop[other] < drop[node]]
        if not upstream:
            raise InputError(f"no current reaches the point at {mesh.position[node]} from above")
        _, other, kind = max(upstream)
        parts[kind] = parts.get(kind, 0.0) + drop[node] - drop[other]
        if kind == "V6" and landing is None:
            landing = node
        node = other
    return parts, landing, node


def print_paths(results, partitions, units, supply):
    """Where the worst drop of each end of each partition is spent, along the current's path."""
    print(f"\n{'net':4} {'partition':12} {'end':7} {'drop mV':>8} {'drop %':>7} " +
          " ".join(f"{kind:>12}" for kind in PATH_KINDS) + "  other  point (um)")
    for net in NETS:
        mesh, feed, counts, drops = results[net]
        root = np.array([mesh.find(node) for node in range(len(mesh.position))])
        drop = drops["pins"]
        for master in sorted({partition["master"] for partition in partitions}):
            for end in ("low-x", "high-x"):
                best = None
                for index, partition in enumerate(partitions):
                    if partition["master"] != master:
                        continue
                    for points in feed["points"][index]:
                        for node in points:
                            x = own_x(partition, mesh.position[node])
                            half = own_half(partition, x)
                            if half == end and (best is None or drop[node] > drop[best[0]]):
                                best = (node, index)
                if best is None:
                    continue
                node, index = best
                parts, landing, top = current_path(mesh, root, drop, node)
                total = drop[node]
                spent = sum(parts.values())
                if abs(spent - total) > 1e-9 + 1e-6 * total:
                    raise InputError(f"{net}: the path's parts add up to {spent * 1000:.3f} mV, not {total * 1000:.3f}")
                other = sum(value for kind, value in parts.items() if kind not in PATH_KINDS)
                x, y = np.array(mesh.position[node]) / units
                print(f"{net:4} {master:12} {end:7} {total * 1000:8.2f} {total / supply * 100:6.2f}% " +
                      " ".join(f"{parts.get(kind, 0.0) * 1000:12.2f}" for kind in PATH_KINDS) +
                      f"  {other * 1000:5.2f}  ({x:.2f}, {y:.2f}) {partitions[index]['name']}")
                where = []
                if landing is not None:
                    lx, ly = np.array(mesh.position[landing]) / units
                    where.append(f"rises through V6 at ({lx:.2f}, {ly:.2f})")
                tx, ty = np.array(mesh.position[top]) / units
                where.append(f"reaches M9 at ({tx:.2f}, {ty:.2f})")
                print(f"{'':4} {'':12} {'':7} the path {', '.join(where)} um; M9 is held at the supply")
    print()


def print_currents(results, units):
    """Largest current in a via of each cut layer (and per cut) and in a wire of each layer (and per um of
    width), from the solution with the runs' currents, for judging electromigration against a kit's limits.
    The M9 straps are held at the supply and carry no solved current."""
    for net in NETS:
        mesh, feed, counts, drops = results[net]
        drop = drops["pins"]
        largest = {}
        for (first, second, resistance), kind, size in zip(mesh.edges, mesh.kinds, mesh.widths):
            amps = abs(drop[first] - drop[second]) / resistance
            per = amps / size if kind.startswith("V") else amps / (size / units)
            if kind not in largest or per > largest[kind][1]:
                largest[kind] = (amps, per, size, first)
        for kind in sorted(largest, key=lambda name: (name[1:2], name[0])):
            if kind == SOURCE_LAYER:
                continue
            amps, per, size, node = largest[kind]
            x, y = np.array(mesh.position[node]) / units
            if kind.startswith("V"):
                text = f"{amps * 1000:.3f} mA through a via of {size} cuts, {per * 1000:.3f} mA a cut"
            else:
                text = f"{amps * 1000:.3f} mA along a {size / units:g} um wide wire, {per * 1000:.3f} mA per um of width"
            log(f"{net}: largest current in {kind}: {text}, at ({x:.2f}, {y:.2f}) um")


def own_half(partition, x):
    size = partition["size"]
    return "low-x" if x < size / 2 else "high-x"


def place_text(mesh, node, partitions, units):
    x, y = np.array(mesh.position[node]) / units
    owner = partitions[mesh.owner[node]]["name"] if mesh.owner[node] >= 0 else "top grid"
    return f"({x:.2f}, {y:.2f}) um on {mesh.layer[node]} of {owner}"


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top's grid, loads on the partitions' pins.")
    parser.add_argument("--odb", help="routed top to dump")
    parser.add_argument("--dump", help="dump to read instead of a database")
    parser.add_argument("--lef", action="append", default=[], help="partition abstract")
    parser.add_argument("--run", action="append", default=[], help="MASTER=FOLDER of the partition's sign-off run")
    parser.add_argument("--layout", action="append", default=[], help="MASTER=DEF that the run judged")
    parser.add_argument("--rc", required=True, help="kit's wire RC settings")
    parser.add_argument("--rcx", required=True, help="kit's extraction rules")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--max-drop-pct", type=float, default=2.3)
    parser.add_argument("--tolerance", type=float, default=1e-10, help="relative residual")
    parser.add_argument("--max-iterations", type=int, default=20000)
    parser.add_argument("--pnr", help="command that runs an OpenROAD script")
    parser.add_argument("--work", default=".")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        sheet, cut = read_kit_resistance(args.rc, args.rcx)
        if args.dump:
            dump_path = args.dump
        elif args.odb and args.pnr:
            dump_path = os.path.join(args.work, "supply.dump")
            run_dump(args, dump_path)
        else:
            raise InputError("give --dump, or --odb with --pnr")
        layout = read_dump(dump_path)
        log(f"dump {dump_path}: {len(layout['wires'])} wires, {len(layout['vias'])} vias")
        macros = {}
        for path in args.lef:
            macros.update(read_lef_pins(path))
        partitions = place_pins(layout, macros, layout["units"])
        masters = sorted({partition["master"] for partition in partitions})
        runs = read_runs(args, macros, masters)
        log("the top's own cells draw no current here, and M9 straps are held at the supply over their length")

        # both loads of each net
        results = {}
        for net in NETS:
            mesh, feed, counts = build_mesh(net, layout, partitions, runs, sheet, cut)
            log(f"{net}: {counts['grid']} nodes, {counts['vias']} vias, {counts['merged']} joins of touching "
                f"shapes, {counts['dangling']} vias on no shape, {len(mesh.position) - counts['grid']} more nodes "
                f"where the partitions' rows enter their pin shapes, {counts['segments']} segments in all")
            root = np.array([mesh.find(node) for node in range(len(mesh.position))])
            drops = {}
            for name, loads in (("pins", pin_loads), ("even", even_loads)):
                load = loads(net, mesh, root, feed, partitions, runs)
                drops[name] = solve_net(net, name, mesh, root, load, partitions, args)
            landing_currents(net, mesh, root, feed, drops["pins"], partitions, runs)
            results[net] = (mesh, feed, counts, drops)
    except InputError as error:
        log(f"FAIL: {error}")
        return 2

    # Worst drop of each net where a partition draws current. The partitions' runs hold their pin shapes at
    # the supply, so the drop along a shape from the top's landings out to the partition's own vias falls in
    # neither run, and it is judged here with the top's.
    units = layout["units"]
    print_table(results, partitions, units, args.supply)
    print_currents(results, units)
    try:
        print_paths(results, partitions, units, args.supply)
    except InputError as error:
        log(f"FAIL: {error}")
        return 2
    limit = args.max_drop_pct / 100.0 * args.supply
    failed = False
    for net in NETS:
        mesh, feed, counts, drops = results[net]
        grid = np.arange(counts["grid"])
        entries = np.concatenate([points for rows in feed["points"] for points in rows])
        landing_node, landing = worst(drops["pins"], grid)
        node, value = worst(drops["pins"], np.concatenate([grid, entries]))
        even_node, even = worst(drops["even"], grid)
        text = (f"{net}: worst drop {value * 1000:.2f} mV ({value / args.supply * 100:.2f}% of {args.supply} V) "
                f"at {place_text(mesh, node, partitions, units)}, along the pin shapes included, "
                f"budget {args.max_drop_pct}%; at the top's landings {landing * 1000:.2f} mV "
                f"({landing / args.supply * 100:.2f}%) at {place_text(mesh, landing_node, partitions, units)}; "
                f"spread evenly {even * 1000:.2f} mV ({even / args.supply * 100:.2f}%) "
                f"at {place_text(mesh, even_node, partitions, units)}")
        if value > limit:
            failed = True
            log(f"FAIL: {text}")
        else:
            log(f"pass: {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
