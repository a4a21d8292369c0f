#!/usr/bin/env python3
"""Bounds of the cluster's metal-only ECO against its frozen layout."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import trace_chains  # noqa: E402
from def_reader import read_def, read_lef  # noqa: E402

SPARE = re.compile(r"^(spare_\d+)_(inv|nand|nor|mux|flop)_\d+$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class Report:
    def __init__(self):
        self.items = 0
        self.failures = 0

    def item(self, ok, what):
        self.items += 1
        print(f"eco_bounds: {'pass' if ok else 'FAIL'}: {what}")
        if not ok:
            self.failures += 1


def net_section(path):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not found:
        raise SystemExit(f"eco_bounds: FAIL: {path} has no NETS section")
    return found.group(1)


def clock_nets(section):
    """Names of the nets marked as clock nets."""
    return {m.group(1) for m in re.finditer(r"^\s*-\s+(\S+)[^;]*?\+\s*USE\s+CLOCK", section, re.M)}


def routing(section):
    """Wiring text of every net, and its wire length in um (vias and patches not counted)."""
    wiring = {}
    for statement in re.findall(r"^\s*-\s+(.*?);\s*$", section, re.M | re.S):
        name = statement.split()[0]
        found = re.search(r"\+\s*ROUTED\b(.*)", statement, re.S)
        text = found.group(1) if found else ""
        length = 0
        for segment in re.split(r"\bNEW\b", re.sub(r"RECT\s*\([^)]*\)", "", text)):
            last = None
            for x, y in POINT.findall(segment):
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
        wiring[name] = (" ".join(text.split()), length)
    return wiring


def place(component):
    return (component["master"], component["status"], component["at"], component["orient"])


def connections(design):
    """Net of every instance pin."""
    pins = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            if inst != "PIN":
                pins[(inst, pin)] = net
    return pins


def tree(design, macros, nets):
    """Cells that drive the clock nets, with their places, and the sinks of each clock net."""
    cells = {}
    sinks = {}
    for net in nets:
        sinks[net] = set()
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            component = design["components"].get(inst)
            direction = macros.get(component["master"], {}).get("directions", {}).get(pin) if component else None
            if direction == "OUTPUT":
                cells[inst] = place(component)
            else:
                sinks[net].add((inst, pin))
    return cells, sinks


def read_paths(path):
    """Rows of the router's path report: check, corner, label, frozen and ECO slack in ps (None for none)."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 6 or words[0] != "path" or words[1] not in ("setup", "hold"):
                raise SystemExit(f"eco_bounds: FAIL: {path} line {number} is not a path row: {line.strip()}")
            values = [None if w == "-" else float(w) for w in words[3:5]]
            rows.append((words[1], words[2], " ".join(words[5:]), values[0], values[1]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of the frozen level")
    parser.add_argument("--eco", required=True, help="routed DEF after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--paths", required=True, help="slack of the changed paths, from the layout ECO")
    parser.add_argument("--max-chain", type=int, default=1000)
    parser.add_argument("--lengths", help="file for the wire length of every rerouted net")
    args = parser.parse_args()
    report = Report()

    print(f"eco_bounds: reading {args.base} and {args.eco}")
    macros = read_lef(args.lef)
    base = read_def(args.base)
    eco = read_def(args.eco)
    base_parts = base["components"]
    eco_parts = eco["components"]

    # every cell, fill included, as it was
    added = sorted(set(eco_parts) - set(base_parts))
    removed = sorted(set(base_parts) - set(eco_parts))
    kept = set(base_parts) & set(eco_parts)
    swapped = sorted(n for n in kept if base_parts[n]["master"] != eco_parts[n]["master"])
    moved = sorted(n for n in kept if n not in swapped and place(base_parts[n]) != place(eco_parts[n]))
    count = len(added) + len(removed) + len(swapped) + len(moved)
    report.item(count == 0 and base_parts,
                f"{len(base_parts)} cells, fill included: added {len(added)}, removed {len(removed)}, "
                f"resized or swapped {len(swapped)}, moved or flipped {len(moved)}")
    for label, names in (("added", added), ("removed", removed), ("resized or swapped", swapped), ("moved", moved)):
        if names:
            print(f"eco_bounds:   {label}: {' '.join(names[:20])}{' ...' if len(names) > 20 else ''}")

    # spares taken into the logic, by kind, and the other cells rewired
    base_pins = connections(base)
    eco_pins = connections(eco)
    rewired = sorted({inst for key in set(base_pins) | set(eco_pins) if base_pins.get(key) != eco_pins.get(key)
                      for inst in [key[0]]})
    used = {}
    for name in rewired:
        found = SPARE.match(name)
        if found:
            used.setdefault(found.group(2), []).append(name)
    others = [name for name in rewired if not SPARE.match(name)]
    groups = sorted({SPARE.match(name).group(1) for names in used.values() for name in names})
    kinds = ", ".join(f"{kind} {len(used[kind])}" for kind in sorted(used))
    report.item(bool(used), f"spares taken: {kinds or 'none'}, from {len(groups)} groups ({' '.join(groups)})")
    for kind in sorted(used):
        print(f"eco_bounds:   {kind}: {' '.join(used[kind])}")
    print(f"eco_bounds:   other cells with a pin on another net: {' '.join(others)}")

    # nets whose wiring changed, with their lengths
    base_nets = net_section(args.base)
    eco_nets = net_section(args.eco)
    base_wires = routing(base_nets)
    eco_wires = routing(eco_nets)
    rerouted = sorted(n for n in set(base_wires) | set(eco_wires)
                      if base_wires.get(n, ("", 0))[0] != eco_wires.get(n, ("", 0))[0])
    units = eco["units"]
    lines = ["net,base_um,eco_um"]
    for name in rerouted:
        before = base_wires[name][1] / units if name in base_wires else None
        after = eco_wires[name][1] / units if name in eco_wires else None
        lines.append(f"{name},{'' if before is None else f'{before:.2f}'},{'' if after is None else f'{after:.2f}'}")
    total = sum(eco_wires[n][1] for n in rerouted if n in eco_wires) / units
    report.item(bool(rerouted), f"{len(rerouted)} nets rerouted, {total:.1f} um of wire on them after the change")
    for line in lines[1:]:
        print(f"eco_bounds:   rerouted {line.replace(',', ' ')}")
    if args.lengths:
        with open(args.lengths, "w") as handle:
            handle.write("# wire length of the nets that the ECO rerouted, generated by scripts/eco_bounds.py\n")
            handle.write("\n".join(lines) + "\n")

    # macros and pins
    base_macros = {n: place(c) for n, c in base_parts.items()
                   if macros.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    eco_macros = {n: place(c) for n, c in eco_parts.items()
                  if macros.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    changed = sorted(n for n in set(base_macros) | set(eco_macros) if base_macros.get(n) != eco_macros.get(n))
    report.item(base_macros and not changed,
                f"{len(base_macros)} macros unchanged" if not changed else f"macros changed: {' '.join(changed)}")
    changed = sorted(n for n in set(base["pins"]) | set(eco["pins"]) if base["pins"].get(n) != eco["pins"].get(n))
    report.item(base["pins"] and not changed,
                f"{len(base['pins'])} pins unchanged" if not changed else f"pins changed: {' '.join(changed[:20])}")

    # clock tree: its cells in place and its nets with the sinks they had
    base_clock = clock_nets(base_nets)
    eco_clock = clock_nets(eco_nets)
    base_cells, base_sinks = tree(base, macros, base_clock)
    eco_cells, eco_sinks = tree(eco, macros, eco_clock)
    changed = sorted(n for n in set(base_cells) | set(eco_cells) if base_cells.get(n) != eco_cells.get(n))
    wrong = sorted(n for n in base_clock & eco_clock if base_sinks[n] != eco_sinks[n])
    report.item(base_cells and base_clock == eco_clock and not changed and not wrong,
                f"clock tree: {len(base_cells)} cells, {len(base_clock)} nets and their sinks unchanged"
                if base_clock == eco_clock and not changed and not wrong else
                f"clock tree changed: cells {' '.join(changed[:10])}, nets {len(base_clock ^ eco_clock)}, "
                f"sinks on {' '.join(wrong[:10])}")

    # each flop that joined a chain: a spare, on the leaf it had, inside a chain that grows by it alone
    base_chains = {start: flops for start, end, flops in trace_chains(base, macros)[0]}
    eco_chains = trace_chains(eco, macros)[0]
    base_members = {flop for flops in base_chains.values() for flop in flops}
    joined = sorted({flop for start, end, flops in eco_chains for flop in flops} - base_members)
    report.item(len(joined) == 1, f"flops that joined a chain: {' '.join(joined) or 'none'}")
    for flop in joined:
        leaf = eco_pins.get((flop, "CLK"))
        before = len([1 for inst, pin in base_sinks.get(leaf, set()) if pin == "CLK"])
        report.item(SPARE.match(flop) is not None and leaf == base_pins.get((flop, "CLK")) and leaf in base_clock,
                    f"{flop} is a spare flop on clock leaf {leaf}, as before, which clocks {before} flops")
        start, end, flops = [chain for chain in eco_chains if flop in chain[2]][0]
        length = len(base_chains.get(start, []))
        position = flops.index(flop)
        neighbours = [flops[i] if 0 <= i < len(flops) else "port" for i in (position - 1, position + 1)]
        report.item(end is not None and len(flops) == length + 1 and len(flops) <= args.max_chain,
                    f"{flop} in chain {start} -> {end}: {len(flops)} flops, {length} before (at most "
                    f"{args.max_chain}), between {neighbours[0]} and {neighbours[1]}")

    # slack of the paths through the changed logic
    rows = read_paths(args.paths) if os.path.exists(args.paths) else []
    report.item(bool(rows), f"{len(rows)} slacks of the changed paths read from {args.paths}")
    for check, corner, label, frozen, slack in rows:
        before = f"frozen {frozen} ps" if frozen is not None else "new path"
        if frozen is not None and slack is not None:
            before += f", change {slack - frozen:+.1f} ps"
        report.item(slack is not None and slack >= 0,
                    f"path {label}: {check} slack at {corner} {slack if slack is not None else 'none'} ps ({before})")

    if report.failures:
        print(f"eco_bounds: FAILED, {report.failures} of {report.items} bounds broken")
        return 1
    print(f"eco_bounds: all {report.items} bounds met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
