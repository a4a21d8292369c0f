#!/usr/bin/env python3
"""Share of the routing tracks of one layer over each hardened partition that the supply straps take.

Reads a routed DEF (its TRACKS, COMPONENTS and SPECIALNETS) and the partitions' LEF sizes. A track is
taken where a supply strap of the layer crosses the partition and a signal wire on the track would
stand closer to the strap than the layer's spacing to a wide wire. Exits 2 on input it cannot read.
"""

import argparse
import re
import sys


class InputError(Exception):
    pass


def read_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        try:
            with open(path) as handle:
                for line in handle:
                    fields = line.split()
                    if fields[:1] == ["MACRO"]:
                        macro = fields[1]
                    elif fields[:1] == ["SIZE"] and macro:
                        sizes[macro] = (float(fields[1]), float(fields[3]))
        except OSError as error:
            raise InputError(f"{path} not read ({error.strerror})")
    if not sizes:
        raise InputError("no macro size in the LEFs given")
    return sizes


ORIENT_SWAP = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}


def read_def(path, layer, sizes):
    units, tracks, partitions, straps, pieces = None, [], [], [], 0
    section, net = None, None
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path} not read ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(fields[3])
            elif fields[0] == "TRACKS" and layer in fields[7:9]:
                # TRACKS X start DO count STEP step LAYER name
                try:
                    tracks.append((fields[1], int(fields[2]), int(fields[4]), int(fields[6])))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: TRACKS line not understood")
            elif fields[0] in ("COMPONENTS", "SPECIALNETS") and len(fields) == 3:
                section = fields[0]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] in ("COMPONENTS", "SPECIALNETS"):
                section = None
            elif section == "COMPONENTS" and fields[0] == "-" and len(fields) > 2 and fields[2] in sizes:
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    raise InputError(f"{path}:{number}: placement of {fields[1]} not understood")
                width, height = sizes[fields[2]]
                if ORIENT_SWAP.get(match.group(3)) is None:
                    raise InputError(f"{path}:{number}: orientation {match.group(3)} not understood")
                if ORIENT_SWAP[match.group(3)]:
                    width, height = height, width
                x, y = int(match.group(1)), int(match.group(2))
                partitions.append((fields[1], fields[2], x, y, x + round(width * units), y + round(height * units)))
            elif section == "SPECIALNETS":
                if fields[0] == "-":
                    net = fields[1]
                match = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE \S+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
                if match:
                    width, x0, y0, x1, y1 = match.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    x0, y0, x1, y1, width = int(x0), int(y0), int(x1), int(y1), int(width)
                    if x0 != x1:
                        pieces += 1
                        continue
                    straps.append((net, x0, min(y0, y1), max(y0, y1), width))
    if units is None:
        raise InputError(f"{path} gives no database units")
    vertical = [track for track in tracks if track[0] == "X"]
    if not vertical:
        raise InputError(f"{path} has no vertical tracks on {layer}")
    if not partitions:
        raise InputError(f"{path} places none of {', '.join(sorted(sizes))}")
    return units, vertical, partitions, straps, pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="LEF of a partition")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--wire-width", type=float, default=0.032, help="signal wire width, um")
    parser.add_argument("--spacing", type=float, default=0.072, help="spacing to a wide wire, um")
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lef)
        units, tracks, partitions, straps, pieces = read_def(args.def_file, args.layer, sizes)
    except InputError as error:
        print(f"pdn_tracks: FAIL: {error}")
        return 2

    reach = round((args.spacing + args.wire_width / 2) * units)
    positions = sorted({start + index * step for _, start, count, step in tracks for index in range(count)})
    total_all = taken_all = 0
    print(f"pdn_tracks: {args.layer}: {len(straps)} vertical supply straps and {pieces} other pieces; a track is taken within "
          f"{args.spacing} um plus half a {args.wire_width} um wire of a strap's edge")
    print(f"{'partition':12} {'cell':12} {'tracks':>7} {'taken':>6} {'share':>7}  straps")
    for name, master, x0, y0, x1, y1 in sorted(partitions):
        # straps that cross the partition over at least half its height
        over = [(x, width) for _, x, low, high, width in straps
                if x0 <= x <= x1 and min(high, y1) - max(low, y0) >= (y1 - y0) / 2]
        inside = [x for x in positions if x0 <= x <= x1]
        taken = [x for x in inside if any(abs(x - centre) < width // 2 + reach for centre, width in over)]
        total_all += len(inside)
        taken_all += len(taken)
        print(f"{name:12} {master:12} {len(inside):7d} {len(taken):6d} {100 * len(taken) / len(inside):6.1f}%  {len(over)}")
    print(f"{'all':12} {'':12} {total_all:7d} {taken_all:6d} {100 * taken_all / total_all:6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
