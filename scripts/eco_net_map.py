#!/usr/bin/env python3
"""Find the nets of a new synthesized netlist that compute what named nets of an old one computed.

The second stepping's ECO names nets of the base cluster's synthesized netlist as anchors. When the base is
synthesized again, the numbered nets take new names and the gates around them may be rebuilt. Both
netlists are simulated on the same random values of every register output, macro output and port (by name,
256 patterns), with each cell's Liberty function; for each named old net the script prints the new nets
with the same values, and the driver of the first with its function over its input nets, as the ECO
script writes it. A net with no match fails.

usage: eco_net_map.py LIBERTY_DIR OLD.v NEW.v NET...
"""
import glob
import gzip
import random
import re
import sys

PATTERNS = 256
MASK = (1 << PATTERNS) - 1


def read_liberty(folder):
    functions = {}
    for path in sorted(glob.glob(folder + "/*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = None
            pin = None
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for kind, name, body in pattern.findall(text):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (kind, pins)
    return cells


def simulate(cells, functions, seed_of):
    driver = {}
    for name, (kind, pins) in cells.items():
        outputs = functions.get(kind)
        for pin, net in pins.items():
            if not net:
                continue
            if outputs is not None and pin in outputs:
                driver[net] = (name, pin)
            elif outputs is None and pin in ("QN", "Q", "Y") or (outputs is None and kind.startswith("fake")
                                                                and pin.startswith("rd_out")):
                driver[net] = (name, pin)
    values = {}

    def value(net):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in driver:
                values[current] = seed_of("port:" + current)
                stack.pop()
                continue
            name, out = driver[current]
            kind, pins = cells[name]
            function = functions.get(kind, {}).get(out)
            sequential = function is None or kind.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL", "ICG"))
            if sequential:
                values[current] = seed_of("reg:%s.%s" % (name, out))
                stack.pop()
                continue
            inputs = [pins[pin] for pin in re.findall(r"[A-Za-z_]\w*", function) if pin in pins]
            missing = [item for item in inputs if item not in values]
            if missing:
                stack.extend(missing)
                continue
            expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
            expression = re.sub(r"[A-Za-z_]\w*", lambda m: "v[%r]" % m.group(0), expression)
            local = {pin: values[pins[pin]] for pin in pins if pins[pin] in values}
            values[current] = eval(expression, {}, {"v": local}) & MASK
            stack.pop()
        return values[net]

    return driver, value


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    functions = read_liberty(sys.argv[1])
    if not functions:
        sys.exit("eco_net_map: no Liberty functions read")
    seeds = {}

    def seed_of(key):
        if key not in seeds:
            seeds[key] = random.Random(key).getrandbits(PATTERNS)
        return seeds[key]

    old_cells = read_netlist(sys.argv[2])
    new_cells = read_netlist(sys.argv[3])
    old_driver, old_value = simulate(old_cells, functions, seed_of)
    new_driver, new_value = simulate(new_cells, functions, seed_of)
    by_value = {}
    for net in new_driver:
        by_value.setdefault(new_value(net), []).append(net)
    failed = False
    for net in sys.argv[4:]:
        if net not in old_driver:
            print("%s: not driven in the old netlist" % net)
            failed = True
            continue
        matches = sorted(by_value.get(old_value(net), []))
        if not matches:
            inverted = sorted(by_value.get(~old_value(net) & MASK, []))
            print("%s: none%s" % (net, ", inverted on " + " ".join(inverted) if inverted else ""))
            failed = True
            continue
        name, out = new_driver[matches[0]]
        kind, pins = new_cells[name]
        function = functions[kind][out]
        over = re.sub(r"[A-Za-z_]\w*", lambda m: "$" + pins.get(m.group(0), m.group(0)), function)
        over = over.replace("*", " && ").replace("+", " || ")
        print("%s: %s from %s (%s) = %s" % (net, " ".join(matches), name, kind, " ".join(over.split())))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
