#!/usr/bin/env python3
"""Partition port budgets on the flat top."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import NetlistError, Nets, read_netlists  # noqa: E402

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
VALUE = re.compile(r"^budgets: value (\S+) (.*)$")
CORE_PERIOD = re.compile(r"^\s*set\s+core_period\s+(\S+)", re.MULTILINE)


def log(message):
    print(f"port_budgets: {message}", flush=True)


class Group:
    def __init__(self, names, direction, percent):
        self.names = names
        self.direction = direction
        self.percent = percent
        self.label = ",".join(names)
        self.pins = []

    def matches(self, port, direction):
        return direction == self.direction and any(fnmatch.fnmatchcase(port, name) for name in self.names)


def read_budgets(path, clock):
    """Period, setup uncertainty (ps) and func budget groups of a partition's sign-off file; raises ValueError."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        limits_path = config["include"]
        with open(limits_path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise ValueError(f"{path}: {error}")

    # clock of the func mode, in the limits
    clocks = [entry for entry in limits.get("timing", {}).get("clock", [])
              if entry.get("name") == clock and "func" in entry.get("modes", [])]
    if len(clocks) != 1:
        raise ValueError(f"{limits_path}: {len(clocks)} func entries for clock {clock}, not 1")
    try:
        period = float(clocks[0]["period_ns"]) * 1000.0
        uncertainty = float(clocks[0]["uncertainty_ns"][1]) * 1000.0
    except (KeyError, IndexError, TypeError, ValueError) as error:
        raise ValueError(f"{limits_path}: unreadable clock {clock}: {error}")

    # The partition's func constraints must time the same period, or the budgets mean something else there.
    for mode in config.get("mode", []):
        if mode.get("name") != "func":
            continue
        for sdc in mode.get("sdc", []):
            with open(sdc) as handle:
                match = CORE_PERIOD.search(handle.read())
            if match and abs(float(match.group(1)) - period) > 0.05:
                raise ValueError(f"{sdc} sets core_period {match.group(1)}, {limits_path} {period:.1f} ps")

    # func budgets; the shift entries and the driver and load entry are no budgets
    groups = []
    for entry in config.get("timing", {}).get("port", []):
        if "func" not in entry.get("modes", []):
            continue
        for key, direction in (("input_pct", "input"), ("output_pct", "output")):
            if key not in entry:
                continue
            try:
                percent = float(entry[key][1])
            except (IndexError, TypeError, ValueError):
                raise ValueError(f"{path}: {key} of {entry.get('name')} is not [min, max]")
            groups.append(Group(list(entry["name"]), direction, percent))
    if not groups:
        raise ValueError(f"{path}: no func port budgets")
    return period, uncertainty, groups


def run(command, environment, log_path, timeout):
    """Run a session; its exit status, or None on a time-out."""
    env = dict(os.environ, **environment)
    try:
        with open(log_path, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None


def number(text):
    return None if text == "-" else float(text)


def main():
    parser = argparse.ArgumentParser(description="Compare the top's side of each partition port budget, timed flat.")
    parser.add_argument("level")
    parser.add_argument("--partition", action="append", required=True, help="LEVEL=SIGNOFF_TOML")
    parser.add_argument("--level-dir", action="append", required=True, help="LEVEL=FOLDER of its final layout")
    parser.add_argument("--sdc", required=True, help="func constraints of the top")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the slow corner")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    folders = dict(item.split("=", 1) for item in args.level_dir)
    partitions = dict(item.split("=", 1) for item in args.partition)
    os.makedirs(args.work, exist_ok=True)

    # inputs
    views = {}
    for level in [args.level] + list(partitions):
        folder = folders.get(level)
        if folder is None:
            log(f"FAIL: no layout folder given for {level}")
            return 2
        views[level] = (os.path.join(folder, "final.v"), os.path.join(folder, "final.spef"))
    for path in args.lib + [args.sdc] + list(partitions.values()) + [p for view in views.values() for p in view]:
        if not os.path.exists(path):
            log(f"FAIL: {path} is missing")
            return 2
    budgets = {}
    for level, path in partitions.items():
        try:
            budgets[level] = read_budgets(path, args.clock)
        except (ValueError, OSError) as error:
            log(f"FAIL: {error}")
            return 2
        period, uncertainty, groups = budgets[level]
        log(f"{level}: {len(groups)} func budgets from {path}, period {period:.1f} ps, "
            f"setup uncertainty {uncertainty:.1f} ps")

    # partition instances and their port bits
    try:
        modules = read_netlists([views[level][0] for level in [args.level] + list(partitions)])
        top = modules[args.level]
        top_nets = Nets(top, modules)
    except (NetlistError, KeyError, OSError) as error:
        log(f"FAIL: the netlists do not fit together: {error}")
        return 2
    instances = {name: master for name, (master, _) in sorted(top.instances.items()) if master in partitions}
    missing = sorted(set(partitions) - set(instances.values()))
    if missing:
        log(f"FAIL: no instance of {', '.join(missing)} in {args.level}")
        return 2

    # port bits into budget groups; a bit takes the first group that names it
    ports = {}
    for level in partitions:
        module = modules[level]
        ports[level] = {}
        unbudgeted = []
        for port in module.port_order:
            direction = module.ports[port][0]
            group = next((g for g in budgets[level][2] if g.matches(port, direction)), None)
            if group is None:
                unbudgeted.append(port)
            for bit in module.port_bits(port):
                ports[level][bit] = (direction, group)
        log(f"{level}: {len(ports[level])} port bits, no func budget on {', '.join(unbudgeted) or 'none'}")

    # one session at the slow corner
    spefs = ["-", views[args.level][1]]
    for name, master in instances.items():
        spefs += [name, views[master][1]]
        log(f"{name}: partition {master}")
    log_path = os.path.join(args.work, f"{args.level}_func_ss.log")
    environment = {"BUDGET_LIBS": " ".join(args.lib),
                   "BUDGET_NETLISTS": " ".join(views[level][0] for level in list(partitions) + [args.level]),
                   "BUDGET_TOP": args.level, "BUDGET_SPEFS": " ".join(spefs), "BUDGET_SDC": args.sdc,
                   "BUDGET_CLOCK": args.clock, "BUDGET_INSTANCES": " ".join(instances)}
    log(f"timing {args.level} flat with {args.sdc} at ss, log in {log_path}")
    start = time.time()
    status = run(args.pnr.split() + [os.path.join(SCRIPTS, "port_budgets.tcl")], environment, log_path, args.timeout)
    means = {}
    leaves = {}
    done = False
    try:
        with open(log_path) as handle:
            for line in handle:
                line = line.strip()
                match = VALUE.match(line)
                if match:
                    kind, fields = match.group(1), match.group(2).split()
                    if kind == "mean" and len(fields) == 3:
                        means[fields[0]] = float(fields[1])
                    elif kind == "pin" and len(fields) == 8:
                        timing = [number(field) for field in fields[3:7]]
                        leaves.setdefault(fields[0], []).append((fields[2], *timing, fields[7]))
                    else:
                        log(f"FAIL: unparsed line in {log_path}: {line}")
                        return 2
                elif line.startswith("budgets: done"):
                    done = True
                elif line.startswith("budgets: "):
                    log(line[9:])
    except ValueError as error:
        log(f"FAIL: unparsed value in {log_path}: {error}")
        return 2
    if status is None or status != 0 or not done:
        reason = f"timed out after {args.timeout} s" if status is None else f"ended with {status}"
        log(f"FAIL: session {reason} before its last report, log in {log_path}")
        return 2
    log(f"session ran in {time.time() - start:.0f} s")

    # margin of each pin against its group's budget
    rows = []
    failures = []
    for name, master in instances.items():
        period, uncertainty, groups = budgets[master]
        mean = means.get(name)
        if mean is None:
            log(f"FAIL: no mean clock arrival for {name} in the log")
            return 2
        log(f"{name}: mean clock arrival at its flops {mean:.1f} ps")
        measured = {id(group): [] for group in groups}
        untimed = {id(group): [] for group in groups}
        for bit, (direction, group) in ports[master].items():
            if group is None:
                continue
            pin = f"{name}/{bit}"
            if pin not in leaves:
                log(f"FAIL: no timing line for {pin} in {log_path}")
                return 2
            timed = []
            for leaf, arrival_rise, arrival_fall, required_rise, required_fall, others in leaves[pin]:
                if others != "-":
                    log(f"{pin}: {leaf} is also timed from {others}, which no budget covers")
                arrivals = [t for t in (arrival_rise, arrival_fall) if t is not None]
                requireds = [t for t in (required_rise, required_fall) if t is not None]
                if arrivals and requireds:
                    timed.append((leaf, max(arrivals), min(requireds)))
            if not timed:
                net = top_nets.of_pin.get((name, bit))
                tied = net is not None and (net.startswith("1'b") or any(
                    top.instances[other][0].startswith("TIE") for other, _ in top_nets.pins.get(net, [])
                    if other in top.instances))
                if leaves[pin][0][0] == "-":
                    reason = "nothing behind it in the partition"
                elif tied:
                    reason = "tied at the top"
                elif all(entry[1] is None and entry[2] is None for entry in leaves[pin]):
                    reason = f"no {args.clock} arrival"
                else:
                    reason = "no required time"
                untimed[id(group)].append(f"{bit} ({reason})")
                continue
            if direction == "input":
                leaf, arrival, _ = max(timed, key=lambda item: item[1])
                margin = mean + group.percent / 100.0 * period - arrival
            else:
                leaf, _, required = min(timed, key=lambda item: item[2])
                margin = required - (mean + period - uncertainty - group.percent / 100.0 * period)
            measured[id(group)].append((margin, bit, leaf))

        for group in groups:
            values = sorted(measured[id(group)])
            count = len(values) + len(untimed[id(group)])
            if count == 0:
                continue
            if values:
                margin, bit, leaf = values[0]
                rows.append((name, group, count, len(untimed[id(group)]), f"{margin:.1f}", f"{bit} ({leaf})"))
                if margin < 0:
                    failures.append(f"{name} {group.direction} {group.label}: worst margin {margin:.1f} ps at {bit}, "
                                    f"{group.percent:.0f}% of {period:.1f} ps budgeted")
            else:
                rows.append((name, group, count, count, "-", "no timed pin"))
            for text in untimed[id(group)]:
                log(f"{name} {group.label}: untimed {text}")

    # table
    log("instance, direction, budget group, budget, pins, untimed, worst margin (ps), pin that sets it (leaf)")
    for name, group, count, untimed_count, margin, where in rows:
        log(f"  {name:<10} {group.direction:<6} {group.label:<34} {group.percent:>4.0f}% {count:>5} {untimed_count:>3} "
            f"{margin:>8}  {where}")
    log(f"judged: input arrival at most mean + budget, output required time at least mean + period - "
        f"uncertainty - budget, max at ss, from the mean {args.clock} arrival at each instance's flops")
    for failure in failures:
        log(f"FAIL: {failure}")
    if failures:
        log(f"{args.level} FAILED: {len(failures)} of {len(rows)} budget groups")
        return 1
    log(f"{args.level} passed: {len(rows)} budget groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
