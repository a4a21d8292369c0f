#!/usr/bin/env python3
"""Four-state reset simulation of the top."""

import argparse
import os
import subprocess
import sys
import time


def log(message):
    print(f"reset_x: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Run the reset bench from an unknown state, on RTL or netlists.")
    parser.add_argument("files", nargs="+", help="sources, netlists and models, then the bench")
    parser.add_argument("--top", default="iex_reset_x_tb")
    parser.add_argument("--gates", action="store_true", help="the design is a netlist of cells")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that simulates, as in tools/")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    missing = [path for path in args.files if not os.path.exists(path)]
    if missing:
        log(f"FAIL: {', '.join(missing)} missing")
        return 2
    os.makedirs(args.work, exist_ok=True)
    command = args.simulator.split()
    if os.path.exists(command[0]):
        command[0] = os.path.abspath(command[0])
    command += (["--gates"] if args.gates else []) + ["--top", args.top, "--seed", str(args.seed), "--"]
    command += [os.path.abspath(path) for path in args.files]
    sim_log = os.path.join(args.work, "simulation.log")
    log(f"simulating {args.top} on {'netlists' if args.gates else 'RTL'}, {len(args.files)} files, log in {sim_log}")

    start = time.time()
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

    # the bench's own lines, then its verdict
    verdicts = []
    with open(sim_log) as handle:
        lines = handle.readlines()
    for line in lines:
        if "reset_x:" in line:
            text = line.strip()[line.strip().index("reset_x:"):]
            print("  " + text)
            if text.startswith(("reset_x: passed", "reset_x: FAILED")):
                verdicts.append(text)
    log(f"simulation ended with {status} after {time.time() - start:.0f} s")
    if status != 0 or verdicts != ["reset_x: passed"]:
        log("FAIL: the bench did not pass")
        if not verdicts:
            for line in lines[-12:]:
                print("  " + line.rstrip())
        return 1
    log("passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
