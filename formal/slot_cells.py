#!/usr/bin/env python3
"""Cells of unused result-pool slots in the network's netlist"""

import argparse
import gzip
import re
import sys

SLOTS = 19
POOLS = 4

# bits of each pool register for one slot; order_q holds one bit per pair of slots
SLOT_WIDTH = {
    "valid_q": 1,
    "victim_q": 1,
    "demanded_q": 1,
    "aged_q": 1,
    "hit_q": 1,
    "realloc_q": 1,
    "head_q": 1,
    "window_q": 3,
    "tag_q": 7,
    "rob_q": 8,
    "data_q": 64,
}

# typical supply and core clock, for the switching power of the clock pins
SUPPLY = 0.7
CLOCK = 933e6


class Cell:
    def __init__(self, area, leakage, outputs, sequential, clock_capacitance):
        self.area = area
        self.leakage = leakage
        self.outputs = outputs
        self.sequential = sequential
        self.clock_capacitance = clock_capacitance


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        opening = text.find("{", position)
        closing = text.find("}", position)
        if opening != -1 and opening < closing:
            depth += 1
            position = opening + 1
        else:
            depth -= 1
            position = closing + 1
    return text[start:position]


# Read each cell's area, mean leakage, outputs, clock-pin capacitance and whether it stores state.
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            body = group_body(text, match.end())
            area = float(re.search(r"\barea\s*:\s*([0-9.eE+-]+)", body).group(1))

            # average the leakage over the states the Liberty lists for VDD
            states = re.findall(r"leakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body)
            values = [float(re.search(r"value\s*:\s*([0-9.eE+-]+)", s).group(1))
                      for s in states if re.search(r"related_pg_pin\s*:\s*\"?VDD", s)]
            leakage = sum(values) / len(values) if values else 0.0

            outputs = set()
            clock_capacitance = 0.0
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                if re.search(r"direction\s*:\s*\"?output", pin_body):
                    outputs.add(pin.group(1))
                if re.search(r"clock\s*:\s*true", pin_body):
                    clock_capacitance = float(re.search(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", pin_body).group(1))
            sequential = re.search(r"\b(ff|latch)\s*\(", body) is not None
            cells[match.group(1)] = Cell(area, leakage, outputs, sequential, clock_capacitance)
    return cells


# Read the instances of one module with their pin connections, and its output ports.
def read_netlist(path, module):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+" + module + r"\s*\(.*?\);(.*?)\bendmodule", text, re.S).group(1)
    outputs = set()
    for names in re.findall(r"^\s*output\s*(?:\[[^\]]*\])?\s*([^;]+);", body, re.M):
        outputs.update(name.strip() for name in names.split(","))
    instances = {}
    for kind, name, pins in re.findall(r"^\s+(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.S | re.M):
        if kind in ("wire", "input", "output"):
            continue
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins)}
        instances[name.lstrip("\\")] = (kind, connections)
    return instances, outputs


def pair_slots(index):
    for low in range(SLOTS):
        for high in range(low + 1, SLOTS):
            if low * SLOTS - low * (low + 1) // 2 + high - low - 1 == index:
                return {low, high}
    raise ValueError(f"order bit {index} out of range")


# Map a pool register bit to its pool and the slots it belongs to.
def slot_flop(name):
    match = re.match(r"g_queue\[(\d+)\]\.u_queue\.(\w+)\[(\d+)\]\$", name)
    if not match:
        return None
    pool, register, bit = int(match.group(1)), match.group(2), int(match.group(3))
    if register == "order_q":
        return pool, register, pair_slots(bit)
    if register in SLOT_WIDTH:
        return pool, register, {bit // SLOT_WIDTH[register]}
    return None


def connectivity(instances, library):
    drivers = {}
    loads = {}
    for name, (kind, pins) in instances.items():
        for pin, net in pins.items():
            if pin in library[kind].outputs:
                drivers[net] = name
            else:
                loads.setdefault(net, set()).add(name)
    return drivers, loads


def removable(instances, library, ports, drivers, loads, seeds):
    # A driver goes with the seeds once every load of every output it has goes.
    gone = set(seeds)
    work = list(seeds)
    while work:
        kind, pins = instances[work.pop()]
        for pin, net in pins.items():
            if pin in library[kind].outputs:
                continue
            driver = drivers.get(net)
            if driver is None or driver in gone:
                continue
            driver_kind, driver_pins = instances[driver]
            driven = [n for p, n in driver_pins.items() if p in library[driver_kind].outputs]
            if any(n.split("[")[0] in ports for n in driven):
                continue
            if all(loads.get(n, set()) <= gone for n in driven):
                gone.add(driver)
                work.append(driver)
    return gone


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--module", default="iex_network")
    parser.add_argument("--slots", default="17,18")
    arguments = parser.parse_args()

    slots = {int(s) for s in arguments.slots.split(",")}
    print(f"slot cells: reading {arguments.netlist} and {len(arguments.liberty)} Liberty files")
    library = read_liberty(arguments.liberty)
    instances, ports = read_netlist(arguments.netlist, arguments.module)
    unknown = sorted({kind for kind, _ in instances.values() if kind not in library})
    if unknown:
        sys.exit("slot cells: FAIL, no Liberty cell for " + ", ".join(unknown))
    drivers, loads = connectivity(instances, library)

    # collect the flops of the slots by register name
    seeds = {pool: set() for pool in range(POOLS)}
    registers = {}
    for name in instances:
        found = slot_flop(name)
        if found and found[2] & slots:
            seeds[found[0]].add(name)
            registers[found[1]] = registers.get(found[1], 0) + 1
    if not all(seeds.values()):
        sys.exit("slot cells: FAIL, no slot flops found in some pool")
    print(f"slot cells: {len(instances)} cells, slots {', '.join(str(s) for s in sorted(slots))} of every pool")
    print("slot cells: flops by register, all pools: "
          + ", ".join(f"{register} {count}" for register, count in sorted(registers.items())))

    # count, per pool and for the network, what goes with the slots
    def report(label, flops):
        gone = removable(instances, library, ports, drivers, loads, flops)
        sequential = [n for n in gone if library[instances[n][0]].sequential]
        logic = len(gone) - len(sequential)
        other = len(sequential) - len(flops)
        area = sum(library[instances[n][0]].area for n in gone)
        flop_area = sum(library[instances[n][0]].area for n in sequential)
        leakage = sum(library[instances[n][0]].leakage for n in gone) * 1e-6
        clock = sum(library[instances[n][0]].clock_capacitance for n in sequential)
        clock_power = clock * 1e-15 * SUPPLY ** 2 * CLOCK * 1e3
        readers = {load for n in gone for p, net in instances[n][1].items()
                   if p in library[instances[n][0]].outputs for load in loads.get(net, ())} - gone
        print(f"slot cells: {label:8s} flops {len(sequential):4d} ({other} beyond the slots), "
              f"fan-in logic {logic:4d}, cells {len(gone):4d}, area {area:8.3f} um2 "
              f"({flop_area:.3f} in flops), leakage {leakage:.3f} uW, clock pins {clock:.1f} fF "
              f"({clock_power:.3f} mW), readers left {len(readers)}")

    for pool in range(POOLS):
        report(f"pool {pool}", seeds[pool])
    report("network", set().union(*seeds.values()))
    total = sum(library[kind].area for kind, _ in instances.values())
    flops = sum(1 for kind, _ in instances.values() if library[kind].sequential)
    print(f"slot cells: whole netlist {len(instances)} cells, {flops} flops, area {total:.3f} um2")


if __name__ == "__main__":
    main()
