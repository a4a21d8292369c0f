#!/usr/bin/env python3
"""Partition feed points in the sign-off IR check's results."""
# Reads NET.voltage.csv and NET.current.csv that the sign-off command's IR check writes, and prints
# where each hardened partition's current enters the top's grid: its terminal node, the landings
# (vias from its pin layer up into the top's grid) inside its outline and how the current spreads
# over them, and the worst node of the net.
import argparse
import csv
import sys


def drop_of(net, volts, supply):
    return volts if net.upper().startswith("VSS") else supply - volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the IR check in a sign-off run")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--partition", action="append", required=True, help="NAME=WIDTH,HEIGHT in um")
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--landing-layer", default="M7")
    parser.add_argument("--near", type=float, default=11.0, help="um either side of the terminal's x")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()
    sizes = {}
    for item in args.partition:
        name, size = item.split("=")
        width, height = (float(value) for value in size.split(","))
        sizes[name] = (width, height)

    status = 0
    for net in args.net:
        print(f"ir-nodes: {net}: reading {args.folder}/{net}.voltage.csv and {net}.current.csv")

        # terminal of each partition and the worst node
        terminals = {name: [] for name in sizes}
        worst = None
        with open(f"{args.folder}/{net}.voltage.csv") as handle:
            for row in csv.DictReader(handle):
                drop = drop_of(net, float(row["Voltage"]), args.volts)
                place = (row["Layer"], float(row["X location"]), float(row["Y location"]))
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], *place)
                if row["Instance"] in terminals:
                    terminals[row["Instance"]].append((*place, drop))
        if worst is None:
            print(f"ir-nodes: {net}: FAIL, no node read")
            status = 1
            continue

        # landings from the pin layer into the top's grid
        landings = []
        with open(f"{args.folder}/{net}.current.csv") as handle:
            for row in csv.reader(handle):
                if row[0] == args.pin_layer and row[3] == args.landing_layer:
                    landings.append((float(row[1]), float(row[2]), abs(float(row[6]))))
        if not landings:
            print(f"ir-nodes: {net}: FAIL, no {args.pin_layer}-{args.landing_layer} landing in the results")
            status = 1
            continue

        for name, (width, height) in sizes.items():
            if len(terminals[name]) != 1:
                print(f"ir-nodes: {net}: {name}: FAIL, {len(terminals[name])} terminal rows")
                status = 1
                continue
            layer, x, y, drop = terminals[name][0]
            inside = [(lx, ly, amps) for lx, ly, amps in landings
                      if abs(lx - x) <= width / 2 and abs(ly - y) <= height / 2]
            total = sum(amps for _, _, amps in inside)
            near = [amps for lx, _, amps in inside if abs(lx - x) <= args.near]
            rows = len({round(ly, 3) for _, ly, _ in inside})
            if not inside or total == 0:
                print(f"ir-nodes: {net}: {name}: FAIL, no current through landings inside its outline")
                status = 1
                continue
            print(f"ir-nodes: {net}: {name}: one terminal row, {layer} at ({x:.3f}, {y:.3f}), "
                  f"{1000 * drop:.1f} mV ({100 * drop / args.volts:.2f}%)")
            print(f"ir-nodes: {net}: {name}: {len(inside)} landings on {rows} pin rows carry "
                  f"{1000 * total:.1f} mA; the {len(near)} within {args.near:g} um of x = {x:.3f} carry "
                  f"{100 * sum(near) / total:.0f}% (largest {1000 * max(near):.2f} mA, mean of the rest "
                  f"{1000 * (total - sum(near)) / max(1, len(inside) - len(near)):.3f} mA)")
        drop, name, layer, x, y = worst
        print(f"ir-nodes: {net}: worst node {name} on {layer} at ({x:.3f}, {y:.3f}), "
              f"{1000 * drop:.1f} mV ({100 * drop / args.volts:.2f}%)")
    return status


if __name__ == "__main__":
    sys.exit(main())
