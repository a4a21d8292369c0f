#!/usr/bin/env python3
"""Partition timing views held to the port budgets, for the top's repair."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from port_budgets import read_budgets  # noqa: E402

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING_TYPE = re.compile(r"^\s*timing_type\s*:\s*(\w+)")
TABLE = re.compile(r"^\s*(\w+)\(")
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")
INSERTION = re.compile(r"^abstract: \S+ at slow, mean clock insertion (\S+) ps")


def log(message):
    print(f"budget_views: {message}", flush=True)


def raise_values(line, floor):
    """A values line with every number below floor raised to it."""
    head, _, rest = line.partition("values(")
    return head + "values(" + NUMBER.sub(lambda m: f"{max(float(m.group(0)), floor):g}", rest)


def main():
    parser = argparse.ArgumentParser(description="Raise a partition view's input setup and chosen outputs' late arcs to their budgets.")
    parser.add_argument("--lib", required=True, help="slow view written from the routed partition")
    parser.add_argument("--abstract-log", required=True, help="log of the slow view, with the mean clock insertion")
    parser.add_argument("--config", required=True, help="sign-off file of the partition, with its port budgets")
    parser.add_argument("--margin", type=float, required=True, help="ps that the top must keep inside each budget")
    parser.add_argument("--outputs", nargs="*", default=[],
                        help="outputs (port names, wildcards allowed) that end in the top's own registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        period, uncertainty, groups = read_budgets(args.config, "clk")
    except (ValueError, OSError) as error:
        log(f"FAIL: {error}")
        return 1
    insertion = None
    with open(args.abstract_log) as handle:
        for line in handle:
            match = INSERTION.match(line)
            if match:
                insertion = float(match.group(1))
    if insertion is None:
        log(f"FAIL: no mean clock insertion in {args.abstract_log}")
        return 1

    # An input must arrive by the mean insertion plus its budget, less the margin, so its setup time
    # against the partition's clock pin is at least the rest of the period. An output named by --outputs
    # leaves no earlier than the mean insertion plus the partition's share and the margin. Other outputs
    # keep their own arcs: they feed another partition's inputs, and holding both ends to their budgets at
    # once would leave the wire between them only the overlap of the two budgets.
    def floor_of(pin, direction):
        base = re.sub(r"\[\d+\]$", "", pin)
        group = next((g for g in groups if g.direction == direction
                      and any(fnmatch.fnmatchcase(base, name) for name in g.names)), None)
        if group is None:
            return None, None
        outside = group.percent / 100.0 * period
        if direction == "input":
            return group, period - uncertainty - outside - insertion + args.margin
        if any(fnmatch.fnmatchcase(base, name) for name in args.outputs):
            return group, insertion + period - uncertainty - outside + args.margin
        return None, None

    with open(args.lib) as handle:
        lines = handle.read().split("\n")
    out = []
    pin = None
    direction = None
    floor = None
    depth = 0
    timing_depth = None
    timing_lines = []
    raised = {}
    for line in lines:
        match = PIN.match(line)
        if match and timing_depth is None:
            pin = match.group(1)
            direction = None
            floor = None
        if pin is not None and direction is None:
            found = re.match(r"^\s*direction\s*:\s*(\w+)", line)
            if found:
                direction = found.group(1)
                group, floor = floor_of(pin, direction)
                if group is not None:
                    raised.setdefault(group.label, set()).add(pin)
        if timing_depth is None and re.match(r"^\s*timing\(\)\s*\{", line):
            timing_depth = depth
            timing_lines = []
        depth += line.count("{") - line.count("}")
        if timing_depth is None:
            out.append(line)
            continue
        timing_lines.append(line)
        if depth > timing_depth:
            continue

        # one timing group read: raise the setup of inputs and the late arcs of outputs
        kinds = [m.group(1) for m in map(TIMING_TYPE.match, timing_lines) if m]
        early = any("sdf_cond" in text for text in timing_lines)
        target = None
        if floor is not None and kinds:
            if direction == "input" and kinds[0] == "setup_rising":
                target = {"rise_constraint", "fall_constraint"}
            elif direction == "output" and kinds[0] == "rising_edge" and not early:
                target = {"cell_rise", "cell_fall"}
        table = None
        for text in timing_lines:
            found = TABLE.match(text)
            if found and found.group(1) != "values":
                table = found.group(1)
            if target and table in target and "values(" in text:
                text = raise_values(text, floor)
            elif target and table in target and timing_lines and re.match(r'^\s*"', text):
                text = NUMBER.sub(lambda m: f"{max(float(m.group(0)), floor):g}", text)
            out.append(text)
        timing_depth = None

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    log(f"{os.path.basename(args.lib)}: mean insertion {insertion:.1f} ps, period {period:.1f} ps, margin "
        f"{args.margin:.1f} ps, into {args.out}")
    for label in sorted(raised):
        log(f"  {label}: {len(raised[label])} pins held to the budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
