#!/usr/bin/env python3
# Power split of a signed-off level

import argparse
import csv
import gzip
import json
import math
import re
import sys
import tomllib
from pathlib import Path


class SplitError(Exception):
    pass


def fail(message):
    raise SplitError(message)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path}: no such file")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


# Liberty

LIBERTY_TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+|\\[ \t]*\n)
  | (?P<newline>\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, name, first_line):
    tokens = []
    line = first_line
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"{name}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("string", "punct", "word"):
            tokens.append((kind, value.strip('"') if kind == "string" else value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class LibertyParser:
    def __init__(self, tokens, name):
        self.tokens = tokens
        self.name = name
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return (None, None, self.tokens[-1][2] if self.tokens else 0)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None or (expected is not None and token[1] != expected):
            fail(f"{self.name}:{token[2]}: expected {expected or 'more text'}, found {token[1]!r}")
        self.index += 1
        return token

    def statements(self, group, closed):
        while True:
            kind, value, line = self.peek()
            if kind is None:
                if closed:
                    fail(f"{self.name}:{line}: group {group.kind} is not closed")
                return
            if value == "}" and kind == "punct":
                if not closed:
                    return
                self.take("}")
                return
            self.statement(group)

    def statement(self, group):
        kind, name, line = self.take()
        if kind != "word":
            fail(f"{self.name}:{line}: unexpected {name!r}")
        following = self.peek()[1]
        if following == ":":
            self.take(":")
            value = []
            while self.peek()[0] is not None and self.peek()[1] != ";" and self.peek()[2] == line:
                value.append(self.take()[1])
            if self.peek()[1] == ";":
                self.take(";")
            if not value:
                fail(f"{self.name}:{line}: attribute {name} has no value")
            group.attributes[name] = " ".join(value)
        elif following == "(":
            self.take("(")
            args = []
            while self.peek()[1] != ")":
                token = self.take()
                if token[1] != ",":
                    args.append(token[1])
            self.take(")")
            if self.peek()[1] == "{":
                self.take("{")
                child = Group(name, args, line)
                self.statements(child, closed=True)
                group.groups.append(child)
            else:
                if self.peek()[1] == ";":
                    self.take(";")
                group.attributes[name] = args
        else:
            fail(f"{self.name}:{line}: cannot read statement {name} {following!r}")


CELL_HEADER = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.MULTILINE)
UNIT = re.compile(r'^"?\s*([\d.]*)\s*([a-zA-Z]+)\s*"?$')
SCALE = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15,
         "f": 1e-15, "ff": 1e-15, "pf": 1e-12, "nf": 1e-9, "uf": 1e-6, "v": 1.0, "mv": 1e-3}


class Table:
    def __init__(self, group, time_scale, energy_scale, where):
        self.index = []
        if "index_1" in group.attributes:
            self.index = [float(x) * time_scale for x in " ".join(group.attributes["index_1"]).replace(",", " ").split()]
        if "values" not in group.attributes:
            fail(f"{where}: power table without values")
        self.values = [float(x) * energy_scale for x in " ".join(group.attributes["values"]).replace(",", " ").split()]
        if "index_2" in group.attributes:
            fail(f"{where}: two-dimensional table on an input pin")
        if len(self.values) != max(1, len(self.index)):
            fail(f"{where}: {len(self.values)} values for {len(self.index)} slews")

    def at(self, slew):
        if len(self.values) == 1:
            return self.values[0]
        points = list(zip(self.index, self.values))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if slew <= x1 or (x1, y1) == points[-1]:
                return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)
        return points[-1][1]


class Cell:
    def __init__(self, name, group, time_scale, energy_scale, where):
        self.name = name
        self.directions = {}
        self.clock_pins = []
        self.functions = {}
        self.power = {}
        self.sequential = bool(group.find("ff") or group.find("latch") or group.find("ff_bank") or group.find("statetable"))
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        pins = [(pin, pin.args[0]) for pin in group.find("pin")]
        for bus in group.find("bus"):
            pins.append((bus, bus.args[0]))
            pins.extend((pin, pin.args[0]) for pin in bus.find("pin"))
        for pin, pin_name in pins:
            direction = pin.attributes.get("direction")
            if direction:
                self.directions[pin_name] = direction
            if pin.attributes.get("clock") == "true" or "clock_gate_clock_pin" in pin.attributes:
                self.clock_pins.append(pin_name)
            if "function" in pin.attributes:
                self.functions[pin_name] = pin.attributes["function"].replace(" ", "")
            entries = []
            for power in pin.find("internal_power"):
                if "related_pin" in power.attributes:
                    continue
                tables = {}
                for edge in ("rise_power", "fall_power"):
                    found = power.find(edge)
                    if found:
                        tables[edge] = Table(found[0], time_scale, energy_scale, f"{where} {name}/{pin_name}")
                entries.append((power.attributes.get("when"), tables))
            self.power[pin_name] = entries
        self.gate_output = None
        for pin, pin_name in pins:
            if pin.attributes.get("clock_gate_out_pin") == "true":
                self.gate_output = pin_name
        if self.clock_gate and not self.gate_output:
            fail(f"{where}: clock gate {name} has no clock_gate_out_pin")

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def repeater(self):
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.sequential:
            return False
        function = self.functions.get(outputs[0], "").strip("()")
        return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


def header_scales(header, name):
    def unit(value, what):
        if isinstance(value, list):
            scale = float(value[0])
            symbol = value[1].lower()
        else:
            match = UNIT.match(value.strip())
            if not match:
                fail(f"{name}: cannot read {what} {value!r}")
            scale = float(match.group(1) or 1)
            symbol = match.group(2).lower()
        if symbol not in SCALE:
            fail(f"{name}: unknown unit {symbol!r} for {what}")
        return scale * SCALE[symbol]

    for required in ("time_unit", "voltage_unit", "capacitive_load_unit"):
        if required not in header.attributes:
            fail(f"{name}: no {required} in the library header")
    time_scale = unit(header.attributes["time_unit"], "time_unit")
    voltage_scale = unit(header.attributes["voltage_unit"], "voltage_unit")
    capacitance_scale = unit(header.attributes["capacitive_load_unit"], "capacitive_load_unit")
    return time_scale, capacitance_scale * voltage_scale ** 2


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in CELL_HEADER.finditer(text)]
        if not starts:
            fail(f"{path}: no cells")
        header_text = text[:starts[0][0]]
        header_tokens = liberty_tokens(header_text, path, 1)
        if len(header_tokens) < 5 or header_tokens[0][1] != "library":
            fail(f"{path}: does not begin with a library group")
        parser = LibertyParser(header_tokens, path)
        parser.take("library")
        parser.take("(")
        library_name = parser.take()[1]
        parser.take(")")
        parser.take("{")
        header = Group("library", [library_name], 1)
        parser.statements(header, closed=False)
        time_scale, energy_scale = header_scales(header, path)
        bounds = [start for start, _ in starts[1:]] + [len(text)]
        for (start, cell_name), end in zip(starts, bounds):
            if cell_name not in wanted or cell_name in cells:
                continue
            first_line = text.count("\n", 0, start) + 1
            parser = LibertyParser(liberty_tokens(text[start:end], path, first_line), path)
            holder = Group("library", [], first_line)
            parser.statement(holder)
            rest = parser.tokens[parser.index:]
            if rest and [token[1] for token in rest] != ["}"]:
                fail(f"{path}:{rest[0][2]}: unexpected {rest[0][1]!r} after cell {cell_name}")
            cells[cell_name] = Cell(cell_name, holder.groups[0], time_scale, energy_scale, path)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no Liberty for {', '.join(missing[:5])}")
    return cells


# Liberty conditions, weighted by the pins' duties taken as independent

WHEN_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def when_duty(expression, duty_of):
    tokens = []
    for name, constant, symbol in WHEN_TOKEN.findall(expression):
        if name:
            tokens.append(("pin", name))
        elif constant:
            tokens.append(("constant", float(constant)))
        elif symbol.strip():
            tokens.append(("symbol", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def primary():
        nonlocal position
        kind, value = peek()
        if kind is None:
            fail(f"cannot read condition {expression!r}")
        position += 1
        if value == "!":
            result = 1.0 - primary()
        elif value == "(":
            result = disjunction()
            if peek()[1] != ")":
                fail(f"cannot read condition {expression!r}")
            position += 1
        elif kind == "pin":
            result = duty_of(value)
        elif kind == "constant":
            result = value
        else:
            fail(f"cannot read condition {expression!r}")
        while peek()[1] == "'":
            position += 1
            result = 1.0 - result
        return result

    def conjunction():
        nonlocal position
        result = primary()
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                position += 1
                result *= primary()
            elif value == "^":
                position += 1
                other = primary()
                result = result * (1 - other) + other * (1 - result)
            elif kind in ("pin", "constant") or value in ("!", "("):
                result *= primary()
            else:
                return result

    def disjunction():
        nonlocal position
        result = conjunction()
        while peek()[1] in ("+", "|"):
            position += 1
            other = conjunction()
            result = 1 - (1 - result) * (1 - other)
        return result

    result = disjunction()
    if position != len(tokens):
        fail(f"cannot read condition {expression!r}")
    return result


def pin_energy(cell, pin, slew, duty_of):
    total = 0.0
    for when, tables in cell.power.get(pin, []):
        edges = [table.at(slew) for table in tables.values()]
        if not edges:
            continue
        energy = sum(edges) / len(edges)
        total += energy * (when_duty(when, duty_of) if when else 1.0)
    return total


# Verilog netlist

VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{}:;,.=#])
''', re.VERBOSE | re.DOTALL)


def read_netlist(path, top):
    text = read_text(path)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            fail(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        if match.lastgroup not in ("space", "comment"):
            value = match.group()
            tokens.append((value[1:] if match.lastgroup == "escaped" else value, line))
        line += match.group().count("\n")
        position = match.end()

    statements = []
    current = []
    for token in tokens:
        if token[0] == ";" and current:
            statements.append(current)
            current = []
        elif token[0] == "endmodule" and not current:
            statements.append([token])
        else:
            current.append(token)
    if current:
        fail(f"{path}:{current[0][1]}: statement without an end")

    instances = {}
    ports = {}
    module = None
    found = False
    for statement in statements:
        words = [token[0] for token in statement]
        where = f"{path}:{statement[0][1]}"
        if words[0] == "module":
            module = words[1]
            found = found or module == top
        elif words[0] == "endmodule":
            if module == top:
                break
            module = None
        elif module != top:
            continue
        elif words[0] in ("input", "output", "inout"):
            names = [word for word in words[1:] if re.match(r"^[A-Za-z_\\]", word) and word != "wire"]
            for name in names:
                ports[name] = words[0]
        elif words[0] in ("wire", "supply0", "supply1"):
            continue
        elif words[0] == "assign":
            fail(f"{where}: assign statements are not handled")
        else:
            if words[1] == "#":
                fail(f"{where}: parameters on {words[0]}")
            instances[words[1]] = connections(statement, where)
            instances[words[1]]["cell"] = words[0]
    if not found:
        fail(f"{path}: no module {top}")
    return ports, instances


def connections(statement, where):
    words = [token[0] for token in statement]
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        fail(f"{where}: cannot read instance statement starting {' '.join(words[:4])}")
    body = words[3:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index] == ",":
            index += 1
            continue
        if index + 3 >= len(body) or body[index] != "." or body[index + 2] != "(":
            fail(f"{where}: expected .pin( in {words[1]}")
        pin = body[index + 1]
        depth = 0
        end = index + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
            if end >= len(body):
                fail(f"{where}: unbalanced connection of {words[1]}/{pin}")
        pins[pin] = net_list(body[index + 3:end], where)
        index = end + 1
    return {"pins": pins}


def net_list(words, where):
    if not words:
        return []
    if words[0] == "{":
        if words[-1] != "}":
            fail(f"{where}: unbalanced concatenation")
        nets = []
        for part in " ".join(words[1:-1]).split(" , "):
            nets.extend(net_list(part.split(" "), where))
        return nets
    if len(words) == 1:
        return [None if re.match(r"^\d+'", words[0]) else words[0]]
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return [f"{words[0]}[{words[2]}]"]
    fail(f"{where}: cannot read connection {' '.join(words)}")


# Sign-off run files

def read_instances(path):
    rows = []
    text = read_text(path)
    lines = text.split("\n")
    if lines[-1] == "":
        lines.pop()
    else:
        fail(f"{path}:{len(lines)}: last line has no end, so the file is cut short")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path}:1: header is not '{header}'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: power is not a number")
        if any(math.isnan(value) or value < 0 for value in values):
            fail(f"{path}:{number}: power is negative or not a number")
        if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * values[3]:
            fail(f"{path}:{number}: total is not the sum of its parts")
        rows.append({"instance": fields[0], "cell": fields[1], "internal": values[0],
                     "switching": values[1], "leakage": values[2], "total": values[3]})
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).split("\n"), start=1):
        match = ACTIVITY_LINE.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: activity is not a number")
        elif line.startswith("foreach {objects setter}"):
            break
        elif line.strip():
            fail(f"{path}:{number}: cannot read {line[:60]!r}")
    else:
        fail(f"{path}: the block that applies the activity is missing, so the file is cut short")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_clocks(path):
    tree = set()
    clocks = []
    text = read_text(path)
    if "\nSCRIPT FINISHED" not in text:
        fail(f"{path}: the clock grouping did not finish")
    for line in text.split("\n"):
        fields = line.split(" ")
        if line.startswith("GROUP clock "):
            tree.add(line[len("GROUP clock "):])
        elif line.startswith("CLOCK ") and len(fields) == 4:
            clocks.append((fields[1], float(fields[2])))
    if not clocks:
        fail(f"{path}: no CLOCK line")
    return tree, clocks


def liberty_paths(power_script):
    text = read_text(power_script)
    match = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.MULTILINE)
    if not match:
        fail(f"{power_script}: no Liberty list")
    return re.findall(r'"([^"]+)"', match.group(1))


# Clock tree

def trace_clock(ports, instances, cells, clock_ports):
    loads = {}
    for name, instance in instances.items():
        if not instance["pins"]:
            continue
        cell = cells[instance["cell"]]
        for pin, nets in instance["pins"].items():
            direction = cell.directions.get(pin) or cell.directions.get(pin.split("[")[0])
            if direction is None:
                fail(f"{name}/{pin}: pin not in the Liberty of {cell.name}")
            for net in nets:
                if net is None:
                    continue
                if direction == "input":
                    loads.setdefault(net, []).append((name, pin))

    tree = {}
    sinks = []
    pending = []
    for port in clock_ports:
        if ports.get(port) != "input":
            fail(f"clock port {port} is not an input of the netlist")
        pending.append(port)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell = cells[instances[name]["cell"]]
            if cell.clock_gate and pin in cell.clock_pins:
                tree[name] = "gate"
                pending.extend(instances[name]["pins"].get(cell.gate_output, []))
            elif cell.repeater():
                tree[name] = "repeater"
                pending.extend(instances[name]["pins"][cell.outputs()[0]])
            elif pin in cell.clock_pins:
                sinks.append((name, pin))
            else:
                fail(f"clock reaches {name}/{pin} ({cell.name}), which is neither a clock pin, a buffer nor a clock gate")
    return tree, sinks


# Split

def clock_pins(row, cell, pins, activity, slew, duty_of):
    found = []
    for pin in pins:
        key = f"{row['instance']}.{pin}"
        if key not in activity:
            fail(f"no toggle rate for clock pin {key} in the activity")
        found.append((pin, activity[key][0], pin_energy(cell, pin, slew, duty_of)))
    share = sum(density * energy for _, density, energy in found)
    if share > row["internal"] * 1.1:
        fail(f"{row['instance']}: clock pin estimate {share:.3e} W is far above its internal power {row['internal']:.3e} W")

    # Scale a quiet register's estimate down to its internal power, which holds little more than the clock pin.
    cut = 0.0
    if share > row["internal"]:
        cut = share - row["internal"]
        scale = row["internal"] / share
        found = [(pin, density, energy * scale) for pin, density, energy in found]
    return found, cut


PARTS = [
    ("macro_clock", "Macro clock pins"),
    ("macro_rest", "Rest of the macros, with the adder"),
    ("flop_clock", "Register clock pins (estimate)"),
    ("clock_tree", "Clock tree"),
    ("logic", "Logic"),
]


def split(arguments):
    run = Path(arguments.run)
    print(f"power_split: run {run}")
    report = json.loads(read_text(run / "report.json"))
    top = report.get("top") or fail(f"{run}/report.json: no top")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{run}/report.json: no power_mw figure")
    rows = read_instances(run / "power" / "instances.tsv")
    print(f"power_split: {len(rows)} instances")
    activity = read_activity(run / "activity" / "activity.tcl")
    print(f"power_split: activity of {len(activity)} pins and ports", flush=True)
    signoff_tree, clocks = read_clocks(run / "power" / "clocks.log")
    limits = tomllib.loads(read_text(arguments.limits))
    adders = limits.get("power", {}).get("macro_mw", {})
    if not adders:
        fail(f"{arguments.limits}: no [power] macro_mw")

    ports, instances = read_netlist(arguments.netlist or run / "layout" / "final.v", top)
    print(f"power_split: netlist of {len(instances)} instances")

    # Skip physical cells, which have neither pins nor power
    wanted = {row["cell"] for row in rows if row["total"] > 0}
    wanted |= {instance["cell"] for instance in instances.values() if instance["pins"]}
    cells = read_liberty(liberty_paths(run / "power" / "power.tcl"), wanted)
    print(f"power_split: Liberty of {len(cells)} cells")

    by_name = {row["instance"]: row for row in rows}
    missing = sorted(set(instances) - set(by_name))
    if missing:
        fail(f"instances without power: {', '.join(missing[:5])}")
    extra = sorted(name for name in set(by_name) - set(instances) if by_name[name]["total"] > 0)
    if extra:
        fail(f"power of instances not in the netlist: {', '.join(extra[:5])}")

    tree, sinks = trace_clock(ports, instances, cells, [name for name, _ in clocks])
    if set(tree) != signoff_tree:
        only_here = sorted(set(tree) - signoff_tree)[:5]
        only_there = sorted(signoff_tree - set(tree))[:5]
        fail(f"clock tree differs from the sign-off's clock group: traced only {only_here}, grouped only {only_there}")
    gates = sum(1 for kind in tree.values() if kind == "gate")
    print(f"power_split: clock tree of {len(tree)} cells ({gates} clock gates) and {len(sinks)} clock pins, as grouped by the sign-off")

    period = min(period for _, period in clocks)
    slew = arguments.clock_slew_ps * 1e-12
    parts = {key: {"power": 0.0, "leakage": 0.0, "instances": 0} for key, _ in PARTS}
    macro_pins = []
    flop_rates = []
    cuts = []
    sink_pins = {}
    for name, pin in sinks:
        sink_pins.setdefault(name, []).append(pin)
    groups = []
    for text in arguments.group or []:
        label, _, pattern = text.partition("=")
        if not label or not pattern:
            fail(f"--group {text!r} is not NAME=REGEX")
        groups.append({"label": label, "pattern": re.compile(pattern), "power": 0.0, "registers": 0, "cycles": 0.0})

    for row in rows:
        name, cell_name = row["instance"], row["cell"]
        if cell_name not in cells:
            continue
        cell = cells[cell_name]

        def duty_of(pin, name=name):
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}, needed by a Liberty condition")
            return activity[key][1]

        if cell_name in adders:
            pins, cut = clock_pins(row, cell, sink_pins.get(name, []), activity, slew, duty_of)
            if cut:
                fail(f"{name}: clock pin power from the Liberty is above the macro's internal power")
            clock_power = sum(density * energy for _, density, energy in pins)
            macro_pins.extend((name, pin, density, energy) for pin, density, energy in pins)
            parts["macro_clock"]["power"] += clock_power
            parts["macro_clock"]["instances"] += 1
            parts["macro_rest"]["power"] += row["total"] - clock_power + adders[cell_name] * 1e-3
            parts["macro_rest"]["leakage"] += row["leakage"]
            parts["macro_rest"]["instances"] += 1
        elif name in tree:
            parts["clock_tree"]["power"] += row["total"]
            parts["clock_tree"]["leakage"] += row["leakage"]
            parts["clock_tree"]["instances"] += 1
        elif name in sink_pins:
            if not cell.sequential:
                fail(f"{name} ({cell_name}) has a clock pin but is neither a register nor a listed macro")
            pins, cut = clock_pins(row, cell, sink_pins.get(name, []), activity, slew, duty_of)
            if cut:
                cuts.append(cut / (row["internal"] + cut))
            clock_power = sum(density * energy for _, density, energy in pins)
            flop_rates.extend(density for _, density, _ in pins)
            for group in groups:
                if group["pattern"].search(name):
                    group["power"] += clock_power
                    group["registers"] += 1
                    group["cycles"] += sum(density for _, density, _ in pins) * period / 2
            parts["flop_clock"]["power"] += clock_power
            parts["flop_clock"]["instances"] += 1
            parts["logic"]["power"] += row["total"] - clock_power
            parts["logic"]["leakage"] += row["leakage"]
        else:
            if cell.sequential:
                fail(f"register {name} ({cell_name}) has no clock from the clock port")
            parts["logic"]["power"] += row["total"]
            parts["logic"]["leakage"] += row["leakage"]
            if row["total"] > 0:
                parts["logic"]["instances"] += 1
    unplaced = sorted(set(adders) - {row["cell"] for row in rows})
    if unplaced:
        print(f"power_split: note: no instance of {', '.join(unplaced)}")

    total = sum(part["power"] for part in parts.values()) * 1e3
    signed = figures["power_mw"]
    print()
    print(f"{'Part':<38} {'mW':>8} {'%':>6} {'leak mW':>8} {'cells':>6}")
    for key, title in PARTS:
        part = parts[key]
        print(f"{title:<38} {part['power'] * 1e3:8.3f} {100 * part['power'] * 1e3 / total:6.1f} {part['leakage'] * 1e3:8.3f} {part['instances']:6d}")
    leakage = sum(part["leakage"] for part in parts.values()) * 1e3
    print(f"{'Total':<38} {total:8.3f} {100.0:6.1f} {leakage:8.3f}")
    print(f"{'Sign-off power_mw':<38} {signed:8.3f}")
    print()
    print(f"Clock pins at {arguments.clock_slew_ps:g} ps slew; the clock toggles {2 / period:.4g} times a second")
    for name, pin, density, energy in macro_pins:
        print(f"  {name}/{pin}: {energy * 1e12:.3f} pJ an edge, clocked in {density * period / 2:.3f} of cycles, {energy * density * 1e3:.3f} mW")
    if flop_rates:
        full = sum(1 for rate in flop_rates if abs(rate * period / 2 - 1) < 1e-3)
        print(f"  {len(flop_rates)} register clock pins, {full} of them clocked every cycle, "
              f"{parts['flop_clock']['power'] * 1e6 / len(flop_rates):.3f} uW each on average")
    if cuts:
        print(f"  {len(cuts)} registers' estimates cut to their internal power, by {100 * max(cuts):.1f}% at most")

    for group in groups:
        if not group["registers"]:
            fail(f"group {group['label']} matches no register")
        print(f"  group {group['label']}: {group['registers']} registers, clock pins {group['power'] * 1e3:.3f} mW "
              f"({100 * group['power'] * 1e3 / total:.1f}%), clocked in {group['cycles'] / group['registers']:.3f} of cycles")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["part", "power_mw", "percent", "leakage_mw", "instances"])
            for key, _ in PARTS:
                part = parts[key]
                writer.writerow([key, f"{part['power'] * 1e3:.4f}", f"{100 * part['power'] * 1e3 / total:.2f}",
                                 f"{part['leakage'] * 1e3:.4f}", part["instances"]])
            writer.writerow(["total", f"{total:.4f}", "100.00", f"{leakage:.4f}", ""])
        print(f"power_split: wrote {arguments.csv}")

    if abs(total - signed) > arguments.tolerance_mw:
        fail(f"parts add up to {total:.3f} mW, sign-off reports {signed:.3f} mW")
    print(f"power_split: parts add up to the sign-off's {signed:.2f} mW")


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off run's power into macro clock pins, "
                                     "rest of the macros, flop clock pins, clock tree and logic.")
    parser.add_argument("run", help="sign-off run folder of one level (holds report.json, power/, activity/)")
    parser.add_argument("--limits", required=True, help="the level's limits file, for the macro adder")
    parser.add_argument("--netlist", help="routed netlist (default: RUN/layout/final.v)")
    parser.add_argument("--clock-slew-ps", type=float, default=30.0, help="slew at the clock pins (default 30)")
    parser.add_argument("--tolerance-mw", type=float, default=0.01, help="allowed gap to power_mw (default 0.01)")
    parser.add_argument("--group", action="append", metavar="NAME=REGEX",
                        help="also give the clock pin power of the registers whose names match")
    parser.add_argument("--csv", help="write the split to this CSV file")
    arguments = parser.parse_args()
    try:
        split(arguments)
    except SplitError as error:
        print(f"power_split: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    except (OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"power_split: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
