#!/usr/bin/env python3
"""Where each bank's current enters the top grid, from the drop check's current file of a supply net."""

import argparse
import csv
import math
import re
import sys


def bank_places(def_path, master):
    places = {}
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = None
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if units is None or not places:
        sys.exit(f"drop_entry: no units or no {master} in {def_path}")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def master_size(lef_path, master):
    with open(lef_path) as handle:
        text = handle.read()
    match = re.search(rf"MACRO {re.escape(master)}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S)
    if not match:
        sys.exit(f"drop_entry: no size of {master} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--current", required=True, help="NET.current.csv of the drop check")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--master", default="dbc_bank")
    parser.add_argument("--layers", default="M6,M7", help="the via between the bank's pins and the top's grid")
    parser.add_argument("--radius", type=float, default=6.0)
    args = parser.parse_args()

    width, height = master_size(args.lef, args.master)
    places = bank_places(args.def_path, args.master)
    lower, upper = args.layers.split(",")
    vias = {name: [] for name in places}
    with open(args.current) as handle:
        rows = csv.reader(handle)
        next(rows)
        for row in rows:
            if {row[0], row[3]} != {lower, upper}:
                continue
            x, y, amperes = float(row[1]), float(row[2]), abs(float(row[6]))
            for name, (left, bottom) in places.items():
                if left <= x <= left + width and bottom <= y <= bottom + height:
                    vias[name].append((x, y, amperes))
                    break

    print(f"{'bank':<18} {'mA':>7} {'vias':>5} {'rows':>5} {'largest share within %.0f um' % args.radius:>28}  at")
    worst = 0.0
    for name in sorted(vias, key=lambda text: int(re.search(r"\d+", text).group())):
        points = vias[name]
        if not points:
            sys.exit(f"drop_entry: no {lower}-{upper} via over {name}")
        total = sum(point[2] for point in points)
        best, where = 0.0, None
        for x, y, _ in points:
            near = sum(a for px, py, a in points if math.hypot(px - x, py - y) <= args.radius)
            if near > best:
                best, where = near, (x, y)
        rows_used = len({round(point[1], 2) for point in points})
        worst = max(worst, best / total)
        print(f"{name:<18} {total * 1e3:7.2f} {len(points):5d} {rows_used:5d} "
              f"{best * 1e3:10.2f} mA ({100 * best / total:4.1f}%)       ({where[0]:.2f}, {where[1]:.2f})")
    print(f"largest share of a bank's current within {args.radius:.0f} um of one point: {100 * worst:.1f}%")


if __name__ == "__main__":
    main()
