#!/usr/bin/env python3
"""Sort the failing setup paths of timing reports into the design's classes.

Each report holds the worst path to each endpoint, as flat_timing.py --paths writes it. For every level the
script prints, per class, the failing endpoints, the worst slack, the total negative slack and the stages of
the worst path. A failing path that no class takes is counted as 'other' and printed, never dropped. A report
that holds no path, or a path whose slack or stages cannot be read, fails the run (exit 2).
"""

import argparse
import re
import sys

# Classes of the complex's paths, first match wins: (name, pattern on the startpoint, pattern on the endpoint).
# Names are those of the layouts: a cluster's or the network's own, or the top's flat names with the
# partition instance in front.
CLASSES = [
    ("macro read to the bank-select and bypass muxes",
     r"u_regfile|u_operand\.(read_[ab]_tag|exec_bypass)", r"u_operand\.exec_operand|u_alu\.result"),
    ("wakeup and select", r"u_issue_queue|u_select", r"u_issue_queue|u_select"),
    ("demand matching from the dispatch inputs", r"^disp_|(^|/)disp_uop_q|(^|/)in_demanded_q",
     r"hit_q|realloc_q|demand_held_q|steer_error|in_demanded_q|at_limit_q|over_limit_q"),
    ("global grant", r"g_queue|in_rob_q|queue_newest_q", r"g_queue|rpt_loc_valid|(^|/)bus_"),
    ("top broadcast wires", r"^u_[a-z_]+\.", r"^u_(cluster\d|network)/"),
    ("port budget", r"^[a-z_]+(\[\d+\])?$", r"."),
    ("port budget", r".", r"^[a-z_]+(\[\d+\])?$|^u_(cluster\d|network)/[a-z_]+(\[\d+\])?$"),
]

CELL_ROW = re.compile(r"^\s*(\d+)?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack\b")


def log(message):
    print(f"timing_gap: {message}", flush=True)


class ReadError(Exception):
    pass


def read_paths(path):
    """Paths of a report: startpoint, endpoint, slack and cell stages (pin, cell, delay)."""
    with open(path) as handle:
        text = handle.read()
    blocks = text.split("Startpoint: ")[1:]
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        if not end_match:
            raise ReadError(f"{path}: a path from {start} has no endpoint")
        slack = None
        stages = []
        arrival_seen = False
        for line in lines:
            if "data arrival time" in line:
                arrival_seen = True
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
            row = CELL_ROW.match(line)
            if row and not arrival_seen and not row.group(4).endswith("/CLK"):
                stages.append((row.group(4), row.group(5), float(row.group(2))))
        if slack is None:
            raise ReadError(f"{path}: the path from {start} to {end_match.group(1)} has no slack")
        if not stages:
            raise ReadError(f"{path}: the path from {start} to {end_match.group(1)} has no stage")
        paths.append({"start": start, "end": end_match.group(1), "slack": slack, "stages": stages})
    if not paths:
        raise ReadError(f"{path} holds no path")
    return paths


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def stage_summary(path):
    """The worst path's stages: register or port, logic, buffers and inverters, with the cells' flavours."""
    stages = path["stages"]
    first = stages[0]
    launch = first[2] if first[0].endswith("/QN") or first[0].endswith("/Q") else 0.0
    logic = [s for s in stages[1:] if not re.match(r"(BUF|INV|HB)", s[1])]
    buffers = [s for s in stages[1:] if re.match(r"(BUF|INV|HB)", s[1])]
    slvt = sum(1 for s in stages if s[1].endswith("_SL"))
    macro = [s for s in stages if "fakeregfile" in s[1]]
    parts = []
    if macro:
        parts.append(f"macro read {sum(s[2] for s in macro):.0f} ps")
    elif launch:
        parts.append(f"clock to output {launch:.0f} ps")
    parts.append(f"{len(logic)} logic cells {sum(s[2] for s in logic):.0f} ps")
    parts.append(f"{len(buffers)} buffers and inverters {sum(s[2] for s in buffers):.0f} ps")
    parts.append(f"{slvt} of {len(stages)} cells SLVT")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Sort failing setup paths into classes.")
    parser.add_argument("--report", action="append", required=True, help="LEVEL=FILE of worst paths")
    parser.add_argument("--csv", help="write the table here too")
    parser.add_argument("--below", type=float, default=0.0,
                        help="count paths with less slack than this many ps (default 0: failing paths)")
    args = parser.parse_args()
    rows = []
    for item in args.report:
        level, path = item.split("=", 1)
        try:
            paths = read_paths(path)
        except (OSError, ReadError) as error:
            log(f"FAIL: {error}")
            return 2
        failing = [p for p in paths if p["slack"] < args.below]
        what = "fail setup" if args.below == 0 else f"have less than {args.below:g} ps of setup slack"
        log(f"{level}: {len(paths)} paths read from {path}, {len(failing)} {what}")
        classes = {}
        for path_ in failing:
            classes.setdefault(classify(path_["start"], path_["end"]), []).append(path_)
        for name, members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
            worst = min(members, key=lambda p: p["slack"])
            tns = sum(min(p["slack"], 0.0) for p in members)
            rows.append((level, name, len(members), worst["slack"], tns, worst["start"], worst["end"],
                         stage_summary(worst)))
            log(f"{level}: {name}: {len(members)} endpoints, worst {worst['slack']:.1f} ps, TNS {tns:.1f} ps")
            log(f"{level}:   worst {worst['start']} -> {worst['end']}: {stage_summary(worst)}")
        if "other" in classes:
            for path_ in classes["other"][:10]:
                log(f"{level}:   other: {path_['start']} -> {path_['end']} {path_['slack']:.1f} ps")
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("level,class,endpoints,worst_ps,tns_ps,worst_start,worst_end,worst_stages\n")
            for row in rows:
                handle.write(",".join([row[0], f'"{row[1]}"', str(row[2]), f"{row[3]:.1f}", f"{row[4]:.1f}",
                                       row[5], row[6], f'"{row[7]}"']) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
