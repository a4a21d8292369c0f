#!/usr/bin/env python3
"""Timing and clock tree across the levels, one mode and corner a session."""

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_reader import NetlistError, Nets, read_netlists  # noqa: E402

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
VALUE = re.compile(r"^flat: value (\S+)(.*)$")
PREVIEW_DATABASES = ("final", "clock", "placed")


def log(message):
    print(f"flat_timing: {message}", flush=True)


def run(command, environment, log_path, timeout):
    """Run a session; its exit status, or None on a time-out."""
    env = dict(os.environ, **environment)
    try:
        with open(log_path, "w") as handle:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return None


def level_views(level, args):
    """Netlist, parasitics and clock state of one level; raises FileNotFoundError."""
    folder = args.level_dirs.get(level)
    if folder is None:
        raise FileNotFoundError(f"no layout folder given for {level}")
    if args.stage == "final":
        views = (os.path.join(folder, "final.v"), os.path.join(folder, "final.spef"))
        for path in views:
            if not os.path.exists(path):
                raise FileNotFoundError(f"{path} is missing")
        return views + (True, "final netlist with extracted parasitics")

    # newest layout of the level, with wires estimated from the placement
    for stage in PREVIEW_DATABASES:
        database = os.path.join(folder, f"{stage}.odb")
        if os.path.exists(database):
            break
    else:
        raise FileNotFoundError(f"no layout database in {folder}")
    work = os.path.join(args.work, level)
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, f"{stage}_estimate.v")
    spef = os.path.join(work, f"{stage}_estimate.spef")
    if not (os.path.exists(spef) and os.path.getmtime(spef) > os.path.getmtime(database)):
        log(f"{level}: estimating the parasitics of {database}")
        environment = {"FLAT_LEFS": " ".join(args.lef), "FLAT_LIBS": " ".join(args.libs["ss"]),
                       "FLAT_DB": database, "FLAT_RC": args.rc, "FLAT_SPEF": spef, "FLAT_NETLIST": netlist}
        status = run(args.pnr.split() + [os.path.join(SCRIPTS, "estimate_parasitics.tcl")], environment,
                     os.path.join(work, "estimate.log"), args.timeout)
        if status != 0 or not os.path.exists(spef):
            raise FileNotFoundError(f"estimate of {database} failed, log in {work}/estimate.log")
    return netlist, spef, stage != "placed", f"{stage}.odb with wires estimated from the placement"


def main():
    parser = argparse.ArgumentParser(description="Time a level flat, with the netlists of its partitions.")
    parser.add_argument("level")
    parser.add_argument("--partition", action="append", default=[], help="level of a partition placed in it")
    parser.add_argument("--level-dir", action="append", required=True, help="LEVEL=FOLDER of its layout")
    parser.add_argument("--stage", choices=("final", "preview"), default="final")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--lib", action="append", required=True, help="CORNER:LIBERTY, one a file")
    parser.add_argument("--setup-corner", action="append", default=["ss"], help="corner where setup is judged")
    parser.add_argument("--lef", action="append", default=[], help="LEF for reading layouts in a preview")
    parser.add_argument("--rc", help="wire RC settings for a preview")
    parser.add_argument("--judge", default="slack,clock", help="slack, clock or both")
    parser.add_argument("--max-insertion", type=float, help="ps from the clock port to any flop")
    parser.add_argument("--max-skew", type=float, help="ps between the earliest and latest flop")
    parser.add_argument("--pnr", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--paths", type=int, help="write the worst path to each of this many endpoints")
    args = parser.parse_args()
    judged = set(args.judge.split(","))
    args.level_dirs = dict(item.split("=", 1) for item in args.level_dir)
    args.libs = {}
    for item in args.lib:
        corner, path = item.split(":", 1)
        args.libs.setdefault(corner, []).append(path)
    os.makedirs(args.work, exist_ok=True)
    for path in [p for paths in args.libs.values() for p in paths] + [m.split("=", 1)[1] for m in args.mode]:
        if not os.path.exists(path):
            log(f"FAIL: {path} is missing")
            return 2

    # views of each level, and the instances of each partition in the top's netlist
    try:
        views = {level: level_views(level, args) for level in [args.level] + args.partition}
    except FileNotFoundError as error:
        log(f"FAIL: {error}")
        return 2
    for level, (netlist, spef, trees, what) in views.items():
        log(f"{level}: {what} ({netlist}, {spef}), clock tree {'built' if trees else 'not built'}")
    # The linker accepts a connection to a port that the partition lacks, so the ports are compared here.
    spefs = ["-", views[args.level][1]]
    if args.partition:
        netlists = [views[level][0] for level in [args.level] + args.partition]
        try:
            modules = read_netlists(netlists)
            top = modules[args.level]
            Nets(top, modules)
        except (NetlistError, KeyError) as error:
            log(f"FAIL: the netlists do not fit together: {error}")
            return 2
        placed = set()
        for name, (master, _) in sorted(top.instances.items()):
            if master in args.partition:
                spefs += [name, views[master][1]]
                placed.add(master)
                log(f"{name}: partition {master}")
        missing = [p for p in args.partition if p not in placed]
        if missing:
            log(f"FAIL: no instance of {', '.join(missing)} in {args.level}")
            return 2
    trees = all(view[2] for view in views.values())

    # one session for each mode and corner
    failures = []
    table = []
    for mode in args.mode:
        mode_name, sdc = mode.split("=", 1)
        for corner, libs in args.libs.items():
            session = f"{mode_name} at {corner}"
            log_path = os.path.join(args.work, f"{args.level}_{mode_name}_{corner}.log")
            environment = {"FLAT_LIBS": " ".join(libs),
                           "FLAT_NETLISTS": " ".join(views[level][0] for level in args.partition + [args.level]),
                           "FLAT_TOP": args.level, "FLAT_SPEFS": " ".join(spefs), "FLAT_SDC": sdc,
                           "FLAT_TREES": "1" if trees else "0"}
            if args.paths:
                environment["FLAT_PATHS"] = str(args.paths)
                environment["FLAT_PATHS_FILE"] = os.path.join(args.work, f"{args.level}_{mode_name}_{corner}.paths")
            log(f"{session}: timing, log in {log_path}")
            start = time.time()
            status = run(args.pnr.split() + [os.path.join(SCRIPTS, "flat_timing.tcl")], environment, log_path,
                         args.timeout)
            values = {}
            done = False
            with open(log_path) as handle:
                for line in handle:
                    match = VALUE.match(line.strip())
                    if match:
                        values.setdefault(match.group(1), []).append(match.group(2).split())
                    elif line.startswith("flat: done"):
                        done = True
                    elif line.startswith("flat: ") and "value" not in line:
                        log(f"{session}: {line[6:].strip()}")
            if status is None or status != 0 or not done:
                reason = f"timed out after {args.timeout} s" if status is None else f"ended with {status}"
                failures.append(f"{session}: session {reason} before its last report")
                log(f"FAIL: {failures[-1]}")
                continue
            log(f"{session}: ran in {time.time() - start:.0f} s")

            # slack
            try:
                setup = float(values["setup_wns"][0][0])
                hold = float(values["hold_wns"][0][0])
            except (KeyError, IndexError, ValueError):
                failures.append(f"{session}: no worst slack in the log")
                log(f"FAIL: {failures[-1]}")
                continue
            row = [session, f"{setup:.1f}", f"{hold:.1f}"]
            if args.paths:
                try:
                    tns = float(values["setup_tns"][0][0])
                    misses = int(values["setup_misses"][0][0])
                except (KeyError, IndexError, ValueError):
                    failures.append(f"{session}: no setup TNS or count of misses in the log")
                    log(f"FAIL: {failures[-1]}")
                    continue
                log(f"{session}: setup TNS {tns:.1f} ps over {misses} endpoints; worst path to each of up to "
                    f"{args.paths} endpoints in {environment['FLAT_PATHS_FILE']}")
            if "slack" in judged:
                if corner in args.setup_corner and setup < 0:
                    failures.append(f"{session}: setup WNS {setup:.1f} ps")
                if hold < 0:
                    failures.append(f"{session}: hold WNS {hold:.1f} ps")

            # clock insertion and skew
            clocks = {}
            try:
                for fields in values.get("clock", []):
                    pairs = dict(zip(fields[1::2], fields[2::2]))
                    clocks[fields[0]] = {key: float(value) for key, value in pairs.items()}
            except (IndexError, ValueError):
                failures.append(f"{session}: unparsed clock line in the log")
                log(f"FAIL: {failures[-1]}")
                continue
            if not clocks:
                failures.append(f"{session}: no clock measured")
            for clock, figures in sorted(clocks.items()):
                if figures.get("ideal"):
                    row.append(f"{clock} ideal")
                    if "clock" in judged:
                        failures.append(f"{session}: clock {clock} not measured, since it is ideal without a tree")
                    continue
                if figures.get("flops", 0) == 0:
                    failures.append(f"{session}: clock {clock} reaches no flop")
                    continue
                row.append(f"{clock} {figures['insertion_max']:.1f}/{figures['skew']:.1f}")
                if "clock" not in judged:
                    continue
                if args.max_insertion is not None and figures["insertion_max"] > args.max_insertion:
                    failures.append(f"{session}: clock {clock} insertion {figures['insertion_max']:.1f} ps "
                                    f"over {args.max_insertion:.0f}")
                if args.max_skew is not None and figures["skew"] > args.max_skew:
                    failures.append(f"{session}: clock {clock} skew {figures['skew']:.1f} ps over {args.max_skew:.0f}")
            table.append(row)

    # summary
    log("session, setup WNS, hold WNS, then each clock's insertion/skew (ps)")
    for row in table:
        log("  " + ", ".join(row))
    judged_what = []
    if "slack" in judged:
        judged_what.append(f"setup at {', '.join(args.setup_corner)} and hold everywhere at 0 ps")
    if "clock" in judged:
        judged_what.append(f"insertion at most {args.max_insertion} ps" +
                           (f" and skew at most {args.max_skew} ps" if args.max_skew is not None else ""))
    log(f"judged: {'; '.join(judged_what)}; read {args.stage} data")
    for failure in failures:
        log(f"FAIL: {failure}")
    if failures:
        log(f"{args.level} FAILED: {len(failures)} items")
        return 1
    log(f"{args.level} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
