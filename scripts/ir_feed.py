#!/usr/bin/env python3
"""Static IR drop of the top's grid at the partitions' pins."""

import argparse
import os
import re
import subprocess
import sys

import numpy as np

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
NETS = ("VDD", "VSS")
GRID_LAYERS = ("M6", "M7", "M8", "M9")
SOURCE_LAYER = "M9"
DEFAULT_POWERS = {"iex_cluster": 53.1, "iex_network": 23.7}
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


def place_pins(layout, macros, units):
    """Supply pin rectangles of each partition instance in die coordinates (database units)."""
    placed = []
    for name, master, orient, x, y, x0, y0, x1, y1 in layout["insts"]:
        if master not in macros:
            raise InputError(f"{name}: no LEF given for {master}")
        if orient not in ORIENTATIONS:
            raise InputError(f"{name}: orientation {orient} not understood")
        width, height = (round(value * units) for value in macros[master]["size"])
        (a, b), (c, d) = ORIENTATIONS[orient]
        corners = [(a * px + b * py, c * px + d * py) for px, py in ((0, 0), (width, height))]
        shift_x = x - min(px for px, _ in corners)
        shift_y = y - min(py for _, py in corners)
        if max(px for px, _ in corners) - min(px for px, _ in corners) != x1 - x0 or \
                max(py for _, py in corners) - min(py for _, py in corners) != y1 - y0:
            raise InputError(f"{name}: LEF size of {master} does not match the placed box")
        pins = {}
        for net in NETS:
            rectangles = []
            for layer, box in macros[master]["pins"][net]:
                if layer != "M6":
                    continue
                points = [(a * px + b * py + shift_x, c * px + d * py + shift_y)
                          for px, py in ((round(box[0] * units), round(box[1] * units)),
                                         (round(box[2] * units), round(box[3] * units)))]
                rectangles.append((min(p[0] for p in points), min(p[1] for p in points),
                                   max(p[0] for p in points), max(p[1] for p in points)))
            if not rectangles:
                raise InputError(f"{master} has no M6 {net} pin in its LEF")
            pins[net] = rectangles
        placed.append({"name": name, "master": master, "pins": pins})
    if not placed:
        raise InputError("the layout holds no partition instance")
    return placed


# mesh of one net

class Mesh:
    def __init__(self):
        self.position, self.layer, self.owner = [], [], []
        self.parent = []
        self.keys = {}
        self.edges = []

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
    layer, x0, y0, x1, y1, owner = shapes[index]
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


def build_mesh(net, layout, partitions, sheet, cut):
    shapes = [(layer, x0, y0, x1, y1, -1) for wire_net, layer, x0, y0, x1, y1 in layout["wires"]
              if wire_net == net and layer in GRID_LAYERS]
    for index, partition in enumerate(partitions):
        shapes += [("M6", x0, y0, x1, y1, index) for x0, y0, x1, y1 in partition["pins"][net]]
    by_layer = {}
    for index, shape in enumerate(shapes):
        by_layer.setdefault(shape[0], []).append(index)
    boxes = {layer: np.array([shapes[i][1:5] for i in members]) for layer, members in by_layer.items()}
    owners = {layer: np.array([shapes[i][5] for i in members]) for layer, members in by_layer.items()}
    mesh = Mesh()
    counts = {"vias": 0, "dangling": 0, "merged": 0}
    landings = [[] for _ in partitions]

    # vias, landing on the partition's pin where there is one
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
        counts["vias"] += 1
        if shapes[ends[0]][5] >= 0:
            landings[shapes[ends[0]][5]].append(lower)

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

    # segments between neighbouring nodes of each shape
    along_shape = {}
    for (shape, along), node in mesh.keys.items():
        along_shape.setdefault(shape, []).append((along, node))
    segments = 0
    for shape, nodes in along_shape.items():
        layer, x0, y0, x1, y1, _ = shapes[shape]
        width = min(x1 - x0, y1 - y0)
        nodes.sort()
        for (start, first), (end, second) in zip(nodes, nodes[1:]):
            mesh.edges.append((first, second, sheet[layer] * (end - start) / width))
            segments += 1
    counts["segments"] = segments
    return mesh, landings, counts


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


def solve_net(net, mesh, landings, partitions, currents, args):
    """Drop of every node (V), or raises InputError."""
    count = len(mesh.position)
    if not mesh.edges:
        raise InputError(f"{net} has no grid in the dump")
    root = np.array([mesh.find(node) for node in range(count)])
    edges = np.array([(root[first], root[second], 1.0 / resistance) for first, second, resistance in mesh.edges])
    first, second, conductance = edges[:, 0].astype(int), edges[:, 1].astype(int), edges[:, 2]
    keep = first != second
    first, second, conductance = first[keep], second[keep], conductance[keep]
    layers = np.array(mesh.layer)
    source = np.zeros(count, bool)
    source[root[layers == SOURCE_LAYER]] = True
    if not source.any():
        raise InputError(f"{net} has no {SOURCE_LAYER} strap in the grid, so it has no source")

    # loads, spread evenly over each partition's landings
    load = np.zeros(count)
    for index, partition in enumerate(partitions):
        nodes = np.unique(root[landings[index]]) if landings[index] else []
        if len(nodes) == 0:
            raise InputError(f"{net}: no via of the top lands on the pins of {partition['name']}")
        np.add.at(load, nodes, currents[index] / len(nodes))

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
    log(f"{net}: solving {unknown.sum()} nodes, {inner.sum()} inner branches, {source.sum()} strap nodes, "
        f"{floating} floating nodes left out")
    solution, iterations = conjugate_gradient(diagonal, index[first[inner]], index[second[inner]],
                                              conductance[inner], load[unknown], args.tolerance,
                                              args.max_iterations, net)
    if solution is None:
        raise InputError(f"{net}: conjugate gradient did not reach {args.tolerance:g} in {iterations} iterations")
    drop = np.zeros(count)
    drop[unknown] = solution

    # current back into the straps, against the load
    into_source = source[root[first]] ^ source[root[second]]
    returned = np.sum(conductance[into_source] * np.abs(drop[first[into_source]] - drop[second[into_source]]))
    log(f"{net}: converged in {iterations} iterations to {args.tolerance:g}, straps take "
        f"{returned * 1000:.3f} mA of {load.sum() * 1000:.3f} mA")
    if abs(returned - load.sum()) > 1e-4 * load.sum():
        raise InputError(f"{net}: strap current differs from the load, the solution is not trusted")
    return drop[root]

def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the top's grid, loads on the partitions' pins.")
    parser.add_argument("--odb", help="routed top to dump")
    parser.add_argument("--dump", help="dump to read instead of a database")
    parser.add_argument("--lef", action="append", default=[], help="partition abstract")
    parser.add_argument("--rc", required=True, help="kit's wire RC settings")
    parser.add_argument("--rcx", required=True, help="kit's extraction rules")
    parser.add_argument("--power", action="append", default=[], help="CELL_OR_INSTANCE=mW")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--max-drop-pct", type=float, default=2.0)
    parser.add_argument("--tolerance", type=float, default=1e-10, help="relative residual")
    parser.add_argument("--max-iterations", type=int, default=20000)
    parser.add_argument("--pnr", help="command that runs an OpenROAD script")
    parser.add_argument("--work", default=".")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    try:
        powers = dict(DEFAULT_POWERS)
        for item in args.power:
            name, _, value = item.partition("=")
            try:
                powers[name] = float(value)
            except ValueError:
                raise InputError(f"power {item} not understood, give CELL_OR_INSTANCE=mW")
        sheet, cut = read_kit_resistance(args.rc, args.rcx)
        if args.dump:
            dump_path = args.dump
        elif args.odb and args.pnr:
            dump_path = os.path.join(args.work, "supply.dump")
            run_dump(args, dump_path)
        else:
            raise InputError("give --dump, or --odb with --pnr")
        layout = read_dump(dump_path)
        macros = {}
        for path in args.lef:
            macros.update(read_lef_pins(path))
        partitions = place_pins(layout, macros, layout["units"])
        currents = []
        for partition in partitions:
            power = powers.get(partition["name"], powers.get(partition["master"]))
            if power is None:
                raise InputError(f"no power given for {partition['name']} ({partition['master']})")
            partition["power"] = power
            currents.append(power / 1000.0 / args.supply)

        # Every power given must load a partition, to avoid passing a layout that lost one.
        placed = {p["name"] for p in partitions} | {p["master"] for p in partitions}
        unused = sorted(set(powers) - placed)
        if unused:
            raise InputError(f"power given for {', '.join(unused)}, which the layout does not place")
        log(f"dump {dump_path}: {len(layout['wires'])} wires, {len(layout['vias'])} vias")
        for master in sorted({partition["master"] for partition in partitions}):
            count = sum(partition["master"] == master for partition in partitions)
            power = next(p["power"] for p in partitions if p["master"] == master)
            log(f"load: {count} x {master} at {power:g} mW, {power / args.supply:.2f} mA each at {args.supply} V")
        log("the top's own cells draw no current here, and M9 straps are held at the supply over their length")

        results, units = {}, layout["units"]
        for net in NETS:
            mesh, landings, counts = build_mesh(net, layout, partitions, sheet, cut)
            log(f"{net}: {len(mesh.position)} nodes, {counts['vias']} vias, {counts['segments']} segments, "
                f"{counts['merged']} joins of touching shapes, {counts['dangling']} vias on no shape")
            drop = solve_net(net, mesh, landings, partitions, currents, args)
            results[net] = (mesh, landings, drop)
    except InputError as error:
        log(f"FAIL: {error}")
        return 2

    # worst drop by partition, layer and net
    limit = args.max_drop_pct / 100.0 * args.supply
    failed = False
    print(f"\n{'net':4} {'where':12} {'nodes':>6} {'worst mV':>9} {'worst %':>8} {'mean mV':>8}  at (um)")
    for net in NETS:
        mesh, landings, drop = results[net]
        position = np.array(mesh.position) / units
        rows = [(partition["name"], np.array(landings[index])) for index, partition in enumerate(partitions)]
        rows += [(layer, np.nonzero(np.array(mesh.layer) == layer)[0]) for layer in GRID_LAYERS[:-1]]
        for name, nodes in rows:
            worst = nodes[np.argmax(drop[nodes])]
            print(f"{net:4} {name:12} {len(nodes):6d} {drop[worst] * 1000:9.2f} "
                  f"{drop[worst] / args.supply * 100:7.2f}% {drop[nodes].mean() * 1000:8.2f}  "
                  f"({position[worst, 0]:.2f}, {position[worst, 1]:.2f}) {mesh.layer[worst]}")
    print()
    for net in NETS:
        mesh, landings, drop = results[net]
        worst = int(np.argmax(drop))
        x, y = np.array(mesh.position[worst]) / units
        owner = partitions[mesh.owner[worst]]["name"] if mesh.owner[worst] >= 0 else "top grid"
        text = (f"{net}: worst drop {drop[worst] * 1000:.2f} mV ({drop[worst] / args.supply * 100:.2f}% of "
                f"{args.supply} V) at ({x:.2f}, {y:.2f}) um on {mesh.layer[worst]} of {owner}, "
                f"budget {args.max_drop_pct}%")
        if drop[worst] > limit:
            failed = True
            log(f"FAIL: {text}")
        else:
            log(f"pass: {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
