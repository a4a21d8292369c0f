#!/usr/bin/env python3
"""Bounds of the cluster ECO against its frozen layout."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import trace_chains  # noqa: E402
from def_reader import read_def, read_lef  # noqa: E402

PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class Report:
    def __init__(self):
        self.items = 0
        self.failures = 0

    def item(self, ok, what):
        self.items += 1
        print(f"eco_bounds: {'pass' if ok else 'FAIL'}: {what}")
        if not ok:
            self.failures += 1


def clock_nets(path):
    """Names of the nets that the DEF marks as clock nets."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not found:
        return set()
    return {m.group(1) for m in re.finditer(r"^\s*-\s+(\S+)[^;]*?\+\s*USE\s+CLOCK", found.group(1), re.M)}


def is_physical(component, macros):
    master = component["master"]
    kind = macros.get(master, {}).get("class", "")
    return bool(PHYSICAL_ONLY.match(master)) or kind.startswith("CORE SPACER") or kind.startswith("CORE WELLTAP")


def is_macro(component, macros):
    return macros.get(component["master"], {}).get("class", "").startswith("BLOCK")


def is_flop(component, macros):
    return "CLK" in macros.get(component["master"], {}).get("directions", {})


def place(component):
    return (component["master"], component["status"], component["at"], component["orient"])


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
    """Rows of the router's path report: label, frozen slack and ECO slack in ps (None where there is none)."""
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 4 or words[0] != "path":
                continue
            values = [None if w == "-" else float(w) for w in words[1:3]]
            rows.append((" ".join(words[3:]), values[0], values[1]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF of the frozen level")
    parser.add_argument("--eco", required=True, help="routed DEF after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF")
    parser.add_argument("--paths", required=True, help="slack of the changed paths, from the layout ECO")
    parser.add_argument("--flop", action="append", default=[], help="new flop that must join a leaf and a chain")
    parser.add_argument("--max-cells", type=int, default=200)
    parser.add_argument("--max-chain", type=int, default=1000)
    args = parser.parse_args()
    report = Report()

    print(f"eco_bounds: reading {args.base} and {args.eco}")
    macros = read_lef(args.lef)
    base = read_def(args.base)
    eco = read_def(args.eco)
    base_parts = base["components"]
    eco_parts = eco["components"]

    # cells added, removed, resized or moved, fill aside
    logic_base = {n for n, c in base_parts.items() if not is_physical(c, macros)}
    logic_eco = {n for n, c in eco_parts.items() if not is_physical(c, macros)}
    added = sorted(logic_eco - logic_base)
    removed = sorted(logic_base - logic_eco)
    kept = logic_base & logic_eco
    resized = sorted(n for n in kept if base_parts[n]["master"] != eco_parts[n]["master"])
    moved = sorted(n for n in kept if n not in resized and place(base_parts[n]) != place(eco_parts[n]))
    count = len(added) + len(removed) + len(resized) + len(moved)
    report.item(count <= args.max_cells,
                f"cells added {len(added)}, removed {len(removed)}, resized or rebuilt {len(resized)}, "
                f"moved {len(moved)}: {count} of at most {args.max_cells}")
    for label, names in (("added", added), ("removed", removed), ("resized or rebuilt", resized)):
        if names and len(names) <= 20:
            print(f"eco_bounds:   {label}: {' '.join(names)}")

    # macros and pins
    base_macros = {n: place(c) for n, c in base_parts.items() if is_macro(c, macros)}
    eco_macros = {n: place(c) for n, c in eco_parts.items() if is_macro(c, macros)}
    changed = sorted(n for n in set(base_macros) | set(eco_macros) if base_macros.get(n) != eco_macros.get(n))
    report.item(base_macros and not changed,
                f"{len(base_macros)} macros unchanged" if not changed else f"macros changed: {' '.join(changed)}")
    changed = sorted(n for n in set(base["pins"]) | set(eco["pins"]) if base["pins"].get(n) != eco["pins"].get(n))
    report.item(base["pins"] and not changed,
                f"{len(base['pins'])} pins unchanged" if not changed else f"pins changed: {' '.join(changed[:20])}")

    # clock tree: its cells in place, its nets with the sinks they had and new flops alone besides
    base_clock = clock_nets(args.base)
    eco_clock = clock_nets(args.eco)
    base_cells, base_sinks = tree(base, macros, base_clock)
    eco_cells, eco_sinks = tree(eco, macros, eco_clock)
    new_flops = {n for n in added if is_flop(eco_parts[n], macros)}
    changed = sorted(n for n in set(base_cells) | set(eco_cells) if base_cells.get(n) != eco_cells.get(n))
    report.item(base_cells and base_clock == eco_clock and not changed,
                f"clock tree: {len(base_cells)} cells and {len(base_clock)} nets unchanged" if not changed and
                base_clock == eco_clock else
                f"clock tree changed: cells {' '.join(changed[:10])}, nets {len(base_clock ^ eco_clock)}")
    wrong = []
    for net in base_clock & eco_clock:
        lost = base_sinks[net] - eco_sinks[net]
        gained = {inst for inst, pin in eco_sinks[net] - base_sinks[net] if not (inst in new_flops and pin == "CLK")}
        if lost or gained:
            wrong.append(net)
    report.item(not wrong, "clock sinks: the frozen ones kept, new flops the only ones added" if not wrong else
                f"clock sinks changed on {' '.join(sorted(wrong)[:10])}")

    # each new flop on a leaf that clocked flops before, and inside a chain that grows by it alone
    for name in args.flop:
        if name not in new_flops:
            report.item(False, f"{name} is not a new flop of the ECO")
    base_chains = {start: flops for start, end, flops in trace_chains(base, macros)[0]}
    eco_chains = trace_chains(eco, macros)[0]
    for flop in sorted(new_flops):
        pins = {pin: net for net, members in eco["nets"].items() for inst, pin in members if inst == flop}
        leaf = pins.get("CLK")
        before = len([1 for inst, pin in base_sinks.get(leaf, set()) if pin == "CLK"])
        report.item(leaf in base_clock and before > 0,
                    f"{flop} on clock leaf {leaf}, which clocked {before} flops before")
        chain = [(start, end, flops) for start, end, flops in eco_chains if flop in flops]
        if not chain:
            report.item(False, f"{flop} is on no scan chain")
            continue
        start, end, flops = chain[0]
        length = len(base_chains.get(start, []))
        report.item(end is not None and len(flops) == length + 1 and len(flops) <= args.max_chain,
                    f"{flop} in chain {start} -> {end}: {len(flops)} flops, {length} before "
                    f"(at most {args.max_chain})")
    if not new_flops:
        print("eco_bounds: the ECO adds no flop")

    # setup slack at the slow corner of the paths through the changed logic
    rows = read_paths(args.paths) if os.path.exists(args.paths) else []
    report.item(bool(rows), f"{len(rows)} changed paths timed in {args.paths}")
    for label, frozen, slack in rows:
        before = f"frozen {frozen} ps" if frozen is not None else "new path"
        if frozen is not None and slack is not None:
            before += f", change {slack - frozen:+.1f} ps"
        report.item(slack is not None and slack >= 0,
                    f"path {label}: setup slack at ss {slack if slack is not None else 'none'} ps ({before})")

    if report.failures:
        print(f"eco_bounds: FAILED, {report.failures} of {report.items} bounds broken")
        return 1
    print(f"eco_bounds: all {report.items} bounds met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
