#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import component_box, read_def, read_lef  # noqa: E402

# Targets of each level. Sides are those of the level as drawn (a partition in R0).
TARGETS = {
    "iex_cluster": {
        "utilization": (52.0, 2.0),
        "layers": "M2-M6",
        "supply_pin_layer": "M6",
        "chains": {"clk": 4},
        "macros": {"count": 6, "edge": "north"},
        "pins": [(r".*", "bottom", None)],
        "outline_steps": (1.728, 8.64),
    },
    "iex_network": {
        "utilization": (50.0, 2.0),
        "layers": "M2-M6",
        "supply_pin_layer": "M6",
        "chains": {"clk": 9},
        "macros": {"count": 0},
        "pins": [
            (r"(res_\w+|hold)\[", "cluster", None),
            (r"(disp_|rpt_|flush_)", "long", (0.0, 0.4)),
            (r".*", "long", None),
        ],
        "outline_steps": (1.728, 8.64),
    },
    "iex": {
        "utilization": None,
        "layers": "M2-M7",
        "supply_pin_layer": None,
        "chains": {"clk": 2, "ahb_hclk": 1},
        "macros": {"count": 0},
        "pins": [
            (r"(clk|rst_n)$", "left", "north_corner"),
            (r"(disp_|rpt_)", "left", "band"),
            (r"cmp_", "top", None),
            (r"ahb_", "bottom", None),
            (r"scan_", "right", None),
        ],
        "channel_max": 12.0,
        "outline_steps": None,
    },
}
PARTITIONS = ("iex_cluster", "iex_network")
KEEPOUT_UM = 8.0
CHAIN_MAX = 1000
SCAN_ENABLE_FANOUT = 32
SPARE_FLOP = re.compile(r"spare_\d+_flop_\d+$")
SYNC_FIRST_STAGE = re.compile(r"sync\.first_stage")


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, what):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'}: {what}")
        if not ok:
            self.failures += 1


def um(value, units):
    return value / units


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge_of_master(macro):
    """Edge of the master (west, east, south, north) that holds all signal pins, or None."""
    boxes = [rect for name, shapes in macro["pins"].items() if name not in ("VDD", "VSS")
             for layer, rect in shapes]
    if not boxes:
        return None
    width, height = macro["size"]
    edges = set()
    for x1, y1, x2, y2 in boxes:
        if x1 <= 0.001:
            edges.add("west")
        elif x2 >= width - 0.001:
            edges.add("east")
        elif y1 <= 0.001:
            edges.add("south")
        elif y2 >= height - 0.001:
            edges.add("north")
        else:
            edges.add("inside")
    return edges.pop() if len(edges) == 1 else None


def placed_edge(edge, orient):
    """Edge after the DEF orientation of the instance."""
    turns = {"N": {}, "FN": {"west": "east", "east": "west"}, "S": {"west": "east", "east": "west",
             "south": "north", "north": "south"}, "FS": {"south": "north", "north": "south"},
             "E": {"west": "north", "north": "east", "east": "south", "south": "west"},
             "W": {"west": "south", "south": "east", "east": "north", "north": "west"},
             "FE": {"west": "south", "south": "west", "east": "north", "north": "east"},
             "FW": {"west": "north", "north": "west", "east": "south", "south": "east"}}
    return turns.get(orient, {}).get(edge, edge)


def core_box(design):
    rows = design["rows"]
    if not rows:
        return design["die"]
    height = 270
    return (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x"] + r["count"] * r["step"] for r in rows), max(r["y"] for r in rows) + height)


def row_boxes(design, row_height):
    return [(r["x"], r["y"], r["x"] + r["count"] * r["step"], r["y"] + row_height) for r in design["rows"]]


def utilization(design, macros, units):
    core = core_box(design)
    core_area = um(core[2] - core[0], units) * um(core[3] - core[1], units)
    used = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro and not macro["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")):
            used += macro["size"][0] * macro["size"][1]
    return 100.0 * used / core_area


def check_utilization(report, design, macros, target, units):
    core = core_box(design)
    core_area = um(core[2] - core[0], units) * um(core[3] - core[1], units)
    used = 0.0
    for component in design["components"].values():
        macro = macros.get(component["master"])
        if macro and not macro["class"].startswith(("CORE SPACER", "CORE ANTENNACELL")):
            used += macro["size"][0] * macro["size"][1]
    percent = 100.0 * used / core_area
    goal, tolerance = target
    report.item(abs(percent - goal) <= tolerance,
                f"utilization {percent:.1f}% of a {um(core[2] - core[0], units):.2f} x "
                f"{um(core[3] - core[1], units):.2f} um core (target {goal:.0f} +/- {tolerance:.0f})")


def check_outline(report, design, steps, units):
    x1, y1, x2, y2 = design["die"]
    width = um(x2 - x1, units)
    height = um(y2 - y1, units)
    for size, step, name in ((width, steps[0], "width"), (height, steps[1], "height")):
        count = size / step
        report.item(abs(count - round(count)) < 1e-6,
                    f"outline {name} {size:.3f} um is {count:.3f} steps of {step} um")


def check_macros(report, design, macros, target, units):
    die = design["die"]
    core = core_box(design)
    row_height = 270 if units == 1000 else round(0.27 * units)
    rows = row_boxes(design, row_height)
    placed = [(name, c, macros[c["master"]]) for name, c in design["components"].items()
              if c["master"] in macros and macros[c["master"]]["class"].startswith("BLOCK") and c["at"]
              and c["master"] not in PARTITIONS]
    report.item(len(placed) == target["count"], f"{len(placed)} macros placed, {target['count']} expected")
    centre = (core[0] + core[2]) / 2
    boxes = {name: component_box(c, macro, units) for name, c, macro in placed}
    for name, component, macro in placed:
        box = boxes[name]
        master_edge = pin_edge_of_master(macro)
        if master_edge is None:
            report.item(False, f"macro {name}: its signal pins do not share one edge")
            continue
        edge = placed_edge(master_edge, component["orient"])

        # orientation: upright, pin edge towards the middle of the core
        faces_middle = (edge == "east" and box[2] <= centre) or (edge == "west" and box[0] >= centre)
        report.item(component["orient"] in ("N", "FN", "S", "FS") and faces_middle,
                    f"macro {name}: orientation {component['orient']}, pin edge {edge}, "
                    f"{'facing' if faces_middle else 'not facing'} the middle")
        if target.get("edge") == "north":
            report.item(core[3] - box[3] <= 2 * units and box[3] <= die[3],
                        f"macro {name}: top edge {um(core[3] - box[3], units):.2f} um below the core's north edge")

        # keep-out in front of the pin edge
        depth = round(KEEPOUT_UM * units)
        if edge == "east":
            channel = (box[2], box[1], box[2] + depth, box[3])
        elif edge == "west":
            channel = (box[0] - depth, box[1], box[0], box[3])
        elif edge == "north":
            channel = (box[0], box[3], box[2], box[3] + depth)
        else:
            channel = (box[0], box[1] - depth, box[2], box[1])
        inside = channel[0] >= die[0] and channel[2] <= die[2] and channel[1] >= die[1] and channel[3] <= die[3]
        intruders = [other for other, c in design["components"].items()
                     if other != name and c["at"] and c["master"] in macros
                     and overlap(component_box(c, macros[c["master"]], units), channel)]
        blocked = [b for b in design["blockages"] if b[0] <= channel[0] and b[2] >= channel[2]
                   and b[1] <= channel[1] and b[3] >= channel[3]]
        open_rows = [r for r in rows if overlap(r, channel)]
        report.item(inside and not intruders and (blocked or not open_rows),
                    f"macro {name}: {KEEPOUT_UM:.0f} um channel in front of its pin edge "
                    f"({'inside' if inside else 'outside'} the die, {len(intruders)} cells in it, "
                    f"{'kept out' if blocked or not open_rows else 'open to rows'})")


def check_pins(report, design, rules, units, band=None):
    x1, y1, x2, y2 = design["die"]
    tolerance = round(0.5 * units)
    width = x2 - x1
    height = y2 - y1
    problems = []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            problems.append(f"{name} unplaced")
            continue
        count += 1
        x, y = pin["at"]
        sides = {side for side, hit in (("left", x - x1 <= tolerance), ("right", x2 - x <= tolerance),
                                        ("bottom", y - y1 <= tolerance), ("top", y2 - y <= tolerance)) if hit}
        plain = name.replace("\\", "")
        for pattern, side, span in rules:
            if not re.match(pattern, plain):
                continue
            if side == "cluster":
                index = int(re.search(r"\[(\d+)\]", plain).group(1))
                bus = plain.split("[")[0]
                bits = [int(re.search(r"\[(\d+)\]", p.replace("\\", "")).group(1))
                        for p in design["pins"] if p.replace("\\", "").startswith(bus + "[")]
                cluster = index * 4 // (max(bits) + 1)
                wanted = {"top"} if cluster < 2 else {"bottom"}
            elif side == "long":
                wanted = {"top", "bottom"} if width >= height else {"left", "right"}
            else:
                wanted = {side}
            if not sides & wanted:
                problems.append(f"{plain} on {'/'.join(sorted(sides)) or 'no edge'}, wanted {'/'.join(sorted(wanted))}")
            elif span == "north_corner" and y2 - y > 0.1 * height:
                problems.append(f"{plain} {um(y2 - y, units):.1f} um below the north corner")
            elif span == "band" and band and not band[0] <= y <= band[1]:
                problems.append(f"{plain} outside the band's west edge")
            elif isinstance(span, tuple) and not span[0] * width <= x - x1 <= span[1] * width:
                problems.append(f"{plain} at {um(x - x1, units):.1f} um, outside the west end")
            break
    report.item(not problems, f"{count} signal pins on their edges"
                + ("" if not problems else f"; {len(problems)} misplaced, such as " + "; ".join(problems[:4])))


def check_supply_pins(report, design, layer):
    layers = {shape[0] for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
              for shape in pin["layers"]}
    report.item(layers == {layer}, f"supply pins on {', '.join(sorted(layers)) or 'no layer'} (wanted {layer})")


def check_layers(report, design, flow_dir, wanted):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set_routing_layers\b.*-signal\s+(\S+)", line)
                if match:
                    settings.append((os.path.basename(path), match.group(1)))
    report.item(bool(settings) and all(value == wanted for _, value in settings),
                f"signal layers in the flow: {', '.join(f'{v} ({p})' for p, v in settings) or 'none set'} "
                f"(wanted {wanted})")
    low, high = (int(v[1:]) for v in wanted.split("-"))
    pin_layers = {shape[0] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                  for shape in pin["layers"]}
    bad = [layer for layer in pin_layers if not low <= int(layer[1:]) <= high]
    report.item(not bad, f"signal pins on {', '.join(sorted(pin_layers))}")


def check_flow_settings(report, flow_dir, target):
    path = os.path.join(flow_dir, "floorplan.tcl")
    if target is None or not os.path.exists(path):
        return
    with open(path) as handle:
        match = re.search(r"^\s*set utilization\s+([\d.]+)", handle.read(), re.M)
    value = 100 * float(match.group(1)) if match else None
    report.item(value is not None and abs(value - target[0]) < 0.01,
                f"utilization setting of the flow {value}% (target {target[0]:.0f}%)")


def trace_chains(design, macros):
    """Follow each scan_in port through buffers and scan flops to a scan_out port."""
    drivers = {}
    loads = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            direction = macros.get(design["components"].get(inst, {}).get("master"), {}).get("directions", {}).get(pin)
            if direction == "OUTPUT":
                drivers[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    port_nets = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                port_nets.setdefault(pin, []).append(net)

    def master(inst):
        return macros.get(design["components"][inst]["master"], {})

    def is_repeater(inst):
        pins = master(inst).get("directions", {})
        signal = [p for p in pins if p not in ("VDD", "VSS")]
        return len(signal) == 2 and sorted(pins[p] for p in signal) == ["INPUT", "OUTPUT"]

    def output_net(inst, pin):
        return drivers.get((inst, pin))

    chains = []
    for port in sorted(port_nets):
        if not re.match(r"scan_in\[\d+\]$", port.replace("\\", "")):
            continue
        net = port_nets[port][0]
        flops = []
        seen = set()
        end = None
        while net and net not in seen:
            seen.add(net)
            # search the net and the repeaters behind it for the next scan input or the scan output
            frontier = [net]
            step = None
            visited = set()
            while frontier and step is None and end is None:
                current = frontier.pop(0)
                if current in visited:
                    continue
                visited.add(current)
                outs = [pin for inst, pin in design["nets"][current]
                        if inst == "PIN" and pin.replace("\\", "").startswith("scan_out")]
                if outs:
                    end = outs[0]
                    break
                for inst, pin in loads.get(current, []):
                    if pin == "SI":
                        flops.append(inst)
                        step = output_net(inst, "QN") or output_net(inst, "Q")
                        break
                    if is_repeater(inst):
                        outputs = [p for p, d in master(inst)["directions"].items() if d == "OUTPUT"]
                        following = output_net(inst, outputs[0])
                        if following:
                            frontier.append(following)
            if end is not None:
                break
            net = step
        chains.append((port.replace("\\", ""), end.replace("\\", "") if end else None, flops))
    return chains, drivers, loads


def clock_domain(design, macros, drivers, pin_net, inst):
    """Port that clocks a flop, through buffers and clock gates."""
    net = pin_net.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        ports = [pin for owner, pin in design["nets"][net] if owner == "PIN"]
        if ports:
            return ports[0]
        driver = [(owner, pin) for owner, pin in design["nets"][net] if (owner, pin) in drivers]
        if not driver:
            return None
        owner = driver[0][0]
        directions = macros.get(design["components"][owner]["master"], {}).get("directions", {})
        inputs = [p for p, d in directions.items() if d == "INPUT"]
        clock_inputs = [p for p in inputs if p in ("CLK", "A")] or inputs
        net = pin_net.get((owner, clock_inputs[0]))
    return None


def spare_flops(design, pin_net):
    """Spare scan flops by name, each free (D, SI and SE on a tie-low cell's net and QN driving nothing), taken
    (none of them tied and QN driving loads, so a working scan flop) or neither."""
    spares = {}
    for name, component in design["components"].items():
        if not (SPARE_FLOP.match(name.replace("\\", "")) and component["master"].startswith("SDF")):
            continue
        tied = []
        for pin in ("D", "SI", "SE"):
            net = pin_net.get((name, pin))
            drivers = [owner for owner, _ in design["nets"].get(net, [])
                       if owner != name and design["components"].get(owner, {}).get("master", "").startswith("TIELO")]
            tied.append(bool(drivers))
        output = pin_net.get((name, "QN"))
        loads = [p for p in design["nets"].get(output, []) if p != (name, "QN")] if output else []
        if all(tied) and not loads:
            spares[name] = "free"
        elif not any(tied) and loads and all(pin_net.get((name, pin)) for pin in ("D", "SI", "SE")):
            spares[name] = "taken"
        else:
            spares[name] = "neither"
    return spares


def check_chains(report, design, macros, wanted):
    chains, drivers, loads = trace_chains(design, macros)
    own = [c for c in chains if c[2]]
    pin_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            pin_net[(owner, pin)] = net
    spares = spare_flops(design, pin_net)
    scan_flops = [n for n, c in design["components"].items()
                  if c["master"].startswith("SDF") and spares.get(n, "taken") == "taken"]
    chained = sum(len(c[2]) for c in own)
    report.item(len(own) == sum(wanted.values()),
                f"{len(own)} scan chains traced, {sum(wanted.values())} expected")
    report.item(chained == len(scan_flops), f"{chained} of {len(scan_flops)} scan flops on a chain")
    free = {name for name, state in spares.items() if state == "free"}
    taken = sorted(name for name, state in spares.items() if state == "taken")
    on_chain = {f for c in own for f in c[2]} & free
    loose = sorted({name for name, state in spares.items() if state == "neither"} | on_chain)
    report.item(not loose, f"{len(free)} spare flops left out of the chains (spare cells for changes in metal, "
                f"with D, SI and SE tied low and no load)" + (f"; not so: {', '.join(loose)}" if loose else "")
                + (f"; taken into the logic and chained as scan flops: {', '.join(taken)}" if taken else ""))
    domains = {}
    for start, end, flops in own:
        clocks = {clock_domain(design, macros, drivers, pin_net, f) for f in flops}
        clock = clocks.pop() if len(clocks) == 1 else None
        domains[clock] = domains.get(clock, 0) + 1
        last = flops[-1].replace("\\", "")
        report.item(end is not None and len(flops) <= CHAIN_MAX and clock is not None
                    and not SYNC_FIRST_STAGE.search(last),
                    f"chain {start} -> {end}: {len(flops)} flops (at most {CHAIN_MAX}), "
                    f"clock {clock if clock else 'mixed or none'}, last {last}")
    for clock, count in wanted.items():
        report.item(domains.get(clock, 0) == count, f"{domains.get(clock, 0)} chains on {clock}, {count} expected")

    # the scan enable port drives a buffer tree, not the flops
    enable_nets = [net for net, pins in design["nets"].items() if ("PIN", "scan_en") in pins]
    fanout = len([p for p in design["nets"][enable_nets[0]] if p[0] != "PIN"]) if enable_nets else None
    report.item(fanout is not None and fanout <= SCAN_ENABLE_FANOUT,
                f"scan_en drives {fanout} loads from its port (at most {SCAN_ENABLE_FANOUT})" if enable_nets
                else "scan_en port missing or unconnected")


def check_channels(report, design, macros, units, limit):
    blocks = [component_box(c, macros[c["master"]], units) for c in design["components"].values()
              if c["at"] and macros.get(c["master"], {}).get("class", "").startswith("BLOCK")]
    gaps = []
    for a in blocks:
        for b in blocks:
            if a is b:
                continue
            # a channel is the space between facing edges with no third partition in it
            if a[2] <= b[0] and min(a[3], b[3]) > max(a[1], b[1]):
                space = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                width = b[0] - a[2]
            elif a[3] <= b[1] and min(a[2], b[2]) > max(a[0], b[0]):
                space = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
                width = b[1] - a[3]
            else:
                continue
            if not any(overlap(c, space) for c in blocks if c is not a and c is not b):
                gaps.append(um(width, units))
    distinct = sorted({round(gap, 2) for gap in gaps})
    report.item(bool(gaps) and max(gaps) <= limit,
                f"channels between partitions: {', '.join(f'{g:.2f}' for g in distinct) or 'none'} um "
                f"(at most {limit:.0f})")


def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--flow", required=True, help="the level's flow folder")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--placed", help="placed DEF whose utilization is judged, when def_file is a later stage")
    args = parser.parse_args()
    target = TARGETS[args.level]

    for path in [args.def_file] + args.lef + ([args.placed] if args.placed else []):
        if not os.path.exists(path):
            print(f"check_floorplan: FAIL: {path} is missing")
            return 2
    print(f"check_floorplan: {args.level} from {args.def_file}")
    macros = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    missing = {c["master"] for c in design["components"].values()} - set(macros)
    report = Report()
    report.item(not missing, f"every master has a LEF ({len(missing)} missing)")

    # The utilization target holds for the placed design, before the clock tree and repair add cells
    if target["utilization"] and args.placed:
        placed = read_def(args.placed)
        print(f"check_floorplan: utilization judged on {args.placed}; "
              f"{utilization(design, macros, units):.1f}% in {args.def_file}")
        check_utilization(report, placed, macros, target["utilization"], placed["units"])
        check_flow_settings(report, args.flow, target["utilization"])
    elif target["utilization"]:
        check_utilization(report, design, macros, target["utilization"], units)
        check_flow_settings(report, args.flow, target["utilization"])
    if target["outline_steps"]:
        check_outline(report, design, target["outline_steps"], units)
    check_macros(report, design, macros, target["macros"], units)
    band = None
    if args.level == "iex":
        partitions = [component_box(c, macros[c["master"]], units) for c in design["components"].values()
                      if c["at"] and macros.get(c["master"], {}).get("class", "").startswith("BLOCK")]
        clusters = sorted(b for b in partitions if b[2] - b[0] < (design["die"][2] - design["die"][0]) / 2)
        if clusters:
            band = (min(b[3] for b in clusters if b[1] < (design["die"][1] + design["die"][3]) / 2),
                    max(b[1] for b in clusters if b[1] >= (design["die"][1] + design["die"][3]) / 2))
        check_channels(report, design, macros, units, target["channel_max"])
    check_pins(report, design, target["pins"], units, band)
    if target["supply_pin_layer"]:
        check_supply_pins(report, design, target["supply_pin_layer"])
    check_layers(report, design, args.flow, target["layers"])
    check_chains(report, design, macros, target["chains"])

    if report.failures:
        print(f"check_floorplan: {args.level} FAILED, {report.failures} items")
        return 1
    print(f"check_floorplan: {args.level} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
