#!/usr/bin/env python3
"""Scan shift simulation of every chain of a level."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import read_lef  # noqa: E402
from netlist_reader import NetlistError, Nets, read_netlists  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
OBSERVED = re.compile(r"^(\d+) ([01xXzZ]+)$")


class ChainError(Exception):
    pass


def log(message):
    print(f"scan_flush: {message}", flush=True)


class Tracer:
    """Follows chains from scan_in bits through repeaters, scan flops and the chains of submodules."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.traced = {}

    def direction(self, module, inst, pin):
        master = module.instances[inst][0]
        if master in self.modules:
            child = self.modules[master]
            return child.ports[pin.split("[")[0]][0].upper()
        return self.cells[master]["directions"].get(pin)

    def signal_pins(self, master, direction):
        return [p for p, d in self.cells[master]["directions"].items() if d == direction and p not in ("VDD", "VSS")]

    def steps(self, module, nets, net):
        """Next elements of a chain reached from net through repeaters: (kind, data, inversions)."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in nets.ports.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for inst, pin in nets.pins.get(current, []):
                if self.direction(module, inst, pin) != "INPUT":
                    continue
                master = module.instances[inst][0]
                if master in self.modules:
                    if pin.startswith("scan_in["):
                        found.append(("child", (inst, pin), inversions))
                    continue
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", inst, inversions))
                    continue
                inputs = self.signal_pins(master, "INPUT")
                outputs = self.signal_pins(master, "OUTPUT")
                if len(inputs) == 1 and len(outputs) == 1 and (INVERTER.match(master) or BUFFER.match(master)):
                    following = nets.of_pin.get((inst, outputs[0]))
                    if following is not None:
                        pending.append((following, inversions + (1 if INVERTER.match(master) else 0)))
        return found

    def chains(self, name):
        """{scan_in bit: (scan_out bit, flops, inversions, parts)} of one module."""
        if name in self.traced:
            return self.traced[name]
        module = self.modules[name]
        if "scan_in" not in module.ports or "scan_out" not in module.ports:
            raise ChainError(f"{name} has no scan_in and scan_out ports")
        nets = Nets(module, self.modules)
        result = {}
        for start in module.port_bits("scan_in"):
            net = nets.find(start)
            flops = 0
            inversions = 0
            parts = []
            visited = set()
            while True:
                if net in visited:
                    raise ChainError(f"{name}: chain from {start} loops back at net {net}")
                visited.add(net)
                found = self.steps(module, nets, net)
                if not found:
                    raise ChainError(f"{name}: chain from {start} stops after {flops} flops at net {net}")
                if len(found) > 1:
                    what = ", ".join(f"{kind} {data}" for kind, data, _ in found[:4])
                    raise ChainError(f"{name}: chain from {start} forks after {flops} flops at net {net} ({what})")
                kind, data, extra = found[0]
                inversions += extra
                if kind == "port":
                    result[start] = (data, flops, inversions, parts)
                    break
                if kind == "flop":
                    outputs = self.signal_pins(module.instances[data][0], "OUTPUT")
                    if len(outputs) != 1:
                        raise ChainError(f"{name}: scan flop {data} has outputs {outputs}")
                    flops += 1
                    inversions += 1 if outputs[0].startswith("QN") else 0
                    net = nets.of_pin.get((data, outputs[0]))
                    if net is None:
                        raise ChainError(f"{name}: scan flop {data} after {start} drives nothing")
                    continue
                inst, pin = data
                child = module.instances[inst][0]
                end, child_flops, child_inversions, _ = self.chains(child)[pin]
                flops += child_flops
                inversions += child_inversions
                parts.append(f"{inst} {pin} -> {end} ({child_flops} flops)")
                net = nets.of_pin.get((inst, end))
                if net is None:
                    raise ChainError(f"{name}: {inst} {end} is unconnected")
        ends = [chain[0] for chain in result.values()]
        doubles = {end for end in ends if ends.count(end) > 1}
        if doubles:
            raise ChainError(f"{name}: more than one chain ends at {', '.join(sorted(doubles))}")
        self.traced[name] = result
        return result


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


def write_bench(path, module, clocks, holds, cycles):
    width = len(module.port_bits("scan_in"))
    lines = ["// Scan shift bench", "", "`timescale 1ns/1ps", "", "module scan_flush_bench;", ""]
    lines.append("  logic shift_clock;")
    lines.append(f"  logic [{width - 1}:0] stream [0:{cycles - 1}];")
    lines.append("  integer observed;")
    lines.append("  integer cycle;")
    for port in module.port_order:
        direction, msb, lsb = module.ports[port]
        vector = "" if msb is None else f" [{msb}:{lsb}]"
        if direction == "input" and port in clocks:
            lines.append(f"  wire{vector} {port} = shift_clock;")
        elif direction == "input":
            lines.append(f"  logic{vector} {port};")
        else:
            lines.append(f"  wire{vector} {port};")
    connections = ",\n".join(f"    .{port}({port})" for port in module.port_order)
    lines += ["", f"  {module.name} dut (", connections, "  );", ""]
    lines.append("  initial begin")
    lines.append('    $readmemb("stream.mem", stream);')
    lines.append('    observed = $fopen("observed.txt", "w");')
    for port in module.port_order:
        direction = module.ports[port][0]
        if direction == "input" and port not in clocks and port != "scan_in":
            lines.append(f"    {port} = {holds.get(port, 0)};")
    lines.append("    shift_clock = 0;")
    lines.append("    scan_in = stream[0];")
    lines.append(f"    for (cycle = 1; cycle <= {cycles}; cycle++) begin")
    lines.append("      #5 shift_clock = 1;")
    lines.append("      #5 shift_clock = 0;")
    lines.append('      $fdisplay(observed, "%0d %b", cycle, scan_out);')
    lines.append(f"      scan_in = cycle < {cycles} ? stream[cycle] : '0;")
    lines.append("    end")
    lines.append("    $fclose(observed);")
    lines.append(f'    $display("scan_flush: bench shifted {cycles} cycles");')
    lines.append("    $finish;")
    lines.append("  end")
    lines += ["", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a level's netlist.")
    parser.add_argument("level", help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its partitions'")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for pin directions")
    parser.add_argument("--model", action="append", default=[], help="simulation models of cells and macros")
    parser.add_argument("--clock", action="append", required=True, help="clock port, driven by the shift clock")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--work", required=True, help="folder for the bench and its results")
    parser.add_argument("--simulator", required=True, help="command that simulates, as in tools/")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in args.netlist + args.lef + args.model:
        if not os.path.exists(path):
            log(f"FAIL: {path} is missing")
            return 2
    os.makedirs(args.work, exist_ok=True)

    # netlists and cell views
    log(f"{args.level}: reading {', '.join(args.netlist)}")
    try:
        modules = read_netlists(args.netlist)
    except NetlistError as error:
        log(f"FAIL: netlist not read: {error}")
        return 2
    if args.level not in modules:
        log(f"FAIL: no module {args.level} in {args.netlist[0]}")
        return 2
    cells = read_lef(args.lef)
    models = defined_modules(args.model)
    masters = {master for module in modules.values() for master, _ in module.instances.values()}
    no_view = sorted(master for master in masters - set(modules) if master not in cells)
    no_model = sorted(master for master in masters - set(modules) if master not in models)
    if no_view or no_model:
        log(f"FAIL: cells without a LEF: {no_view[:6]}; without a model: {no_model[:6]}")
        return 2

    # chains, through the partitions' own chains
    tracer = Tracer(modules, cells)
    try:
        chains = tracer.chains(args.level)
    except (ChainError, NetlistError) as error:
        log(f"FAIL: {error}")
        return 1
    module = modules[args.level]
    # file order is the ports' own (most significant first), report order by bit
    inputs = module.port_bits("scan_in")
    outputs = module.port_bits("scan_out")
    inputs_by_bit = sorted(inputs, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    for start in inputs_by_bit:
        end, flops, inversions, parts = chains[start]
        through = f", through {'; '.join(parts)}" if parts else ""
        log(f"traced {start} -> {end}: {flops} flops, {'inverting' if inversions % 2 else 'not inverting'}{through}")
    unreached = sorted(set(outputs) - {chain[0] for chain in chains.values()})
    if unreached:
        log(f"FAIL: no chain ends at {', '.join(unreached)}")
        return 1

    # Fill each chain with 0011 and follow it with as many random bits as it has flops, so that a chain of
    # another length or a flop that does not shift shows as mismatches.
    generator = random.Random(args.seed)
    streams = {}
    for start in inputs:
        length = chains[start][1]
        flush = [(0, 0, 1, 1)[i % 4] for i in range(4 * ((length + 3) // 4) + 8)]
        streams[start] = flush + [generator.randint(0, 1) for _ in range(max(length, 64))]
    cycles = max(len(streams[s]) + chains[s][1] for s in inputs)
    with open(os.path.join(args.work, "stream.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[s][cycle]) if cycle < len(streams[s]) else "0" for s in inputs) + "\n")
    holds = dict(item.split("=", 1) for item in args.hold)
    for port in list(holds) + args.clock:
        if port not in module.ports:
            log(f"FAIL: {args.level} has no port {port}")
            return 2
    bench = os.path.join(args.work, "scan_flush_bench.sv")
    write_bench(bench, module, args.clock, holds, cycles)

    # simulate from X
    sim_log = os.path.join(args.work, "simulation.log")
    observed = os.path.join(args.work, "observed.txt")
    if os.path.exists(observed):
        os.remove(observed)
    command = args.simulator.split()
    if os.path.exists(command[0]):
        command[0] = os.path.abspath(command[0])
    command += ["--gates", "--top", "scan_flush_bench", "--", os.path.abspath(bench)]
    command += [os.path.abspath(p) for p in args.model + args.netlist]
    log(f"simulating {cycles} shift cycles with {', '.join(f'{p}={v}' for p, v in holds.items())}, log in {sim_log}")
    start_time = time.time()
    try:
        with open(sim_log, "w") as handle:
            status = subprocess.run(command, cwd=args.work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        log(f"FAIL: simulation timed out after {args.timeout} s")
        return 2
    except OSError as error:
        log(f"FAIL: simulator not started: {error}")
        return 2
    log(f"simulation ended with {status} after {time.time() - start_time:.0f} s")
    if status != 0 or not os.path.exists(observed):
        log(f"FAIL: simulation failed (exit {status}); the end of its log:")
        with open(sim_log) as handle:
            for line in handle.readlines()[-15:]:
                print("  " + line.rstrip())
        return 2

    # compare each chain's output with its input stream, shifted by the chain length
    seen = {}
    with open(observed) as handle:
        for number, line in enumerate(handle, 1):
            match = OBSERVED.match(line.strip())
            if not match or int(match.group(1)) != number or len(match.group(2)) != len(outputs):
                log(f"FAIL: unparsed line {number} of {observed}: {line.strip()[:60]}")
                return 2
            seen[number] = match.group(2).lower()
    if len(seen) != cycles:
        log(f"FAIL: {len(seen)} of {cycles} cycles observed")
        return 2
    failures = 0
    for start in inputs_by_bit:
        end, length, inversions, _ = chains[start]
        bit = outputs.index(end)
        stream = streams[start]
        first_known = next((c for c in range(1, cycles + 1) if seen[c][bit] in "01"), None)
        mismatches = 0
        first_mismatch = None
        for cycle in range(length, length + len(stream)):
            if cycle < 1:
                continue
            wanted = str(stream[cycle - length] ^ (inversions % 2))
            if seen[cycle][bit] != wanted:
                mismatches += 1
                first_mismatch = first_mismatch or cycle
        ok = mismatches == 0 and first_known == length
        failures += 0 if ok else 1
        detail = f", first at shift {first_mismatch}" if mismatches else ""
        log(f"{'pass' if ok else 'FAIL'}: {start} -> {end}: {length} flops, first known bit after "
            f"{first_known} shifts, {len(stream)} bits compared ({'inverted' if inversions % 2 else 'as sent'}), "
            f"{mismatches} mismatches{detail}")
    if failures:
        log(f"{args.level} FAILED: {failures} of {len(inputs)} chains")
        return 1
    log(f"{args.level} passed: {len(inputs)} chains shift")
    return 0


if __name__ == "__main__":
    sys.exit(main())
