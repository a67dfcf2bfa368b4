#!/usr/bin/env python3
"""Print the top's supply feed points for signoff/inkberry_dbc.toml from its routed DEF."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch, um")
parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
parser.add_argument("--step", type=float, default=2.0, help="spacing of the points along a strap under a pad, um")
parser.add_argument("--layer", default="M9")
args = parser.parse_args()

text = open(args.def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]

straps = {}
for record in section.split(";"):
    name = re.match(r"\s*-\s+(\S+)", record)
    if name:
        net = name.group(1)
    for x1, y1, x2, y2 in re.findall(rf"(?:ROUTED|NEW)\s+{args.layer}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+"
                                     r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", record):
        if x2 == "*" or x1 == x2:
            straps.setdefault(net, set()).add(int(x1) / units)
if set(straps) != {"VDD", "VSS"}:
    sys.exit(f"feed points: expected vertical {args.layer} straps of VDD and VSS, found {sorted(straps)}")

# bumps on a square grid centred on the die, each pad inside it, the rails alternating like a checkerboard
width = die[2] - die[0]
height = die[3] - die[1]
columns = int((width - args.pad) // args.pitch) + 1
rows = int((height - args.pad) // args.pitch) + 1
x0 = die[0] + (width - (columns - 1) * args.pitch) / 2
y0 = die[1] + (height - (rows - 1) * args.pitch) / 2
points = {"VDD": [], "VSS": []}
for row in range(rows):
    for column in range(columns):
        net = "VDD" if (row + column) % 2 == 0 else "VSS"
        x = x0 + column * args.pitch
        y = y0 + row * args.pitch
        under = [s for s in sorted(straps[net]) if abs(s - x) <= args.pad / 2]
        if not under:
            sys.exit(f"feed points: no {net} strap under the bump at ({x:.1f}, {y:.1f})")
        # the pad meets each strap along its whole width, so the strap is fed at points along that length
        offsets = [args.step / 2 - args.pad / 2 + k * args.step for k in range(int(args.pad / args.step))]
        points[net] += [[args.layer, s, round(y + offset, 3)] for s in under for offset in offsets]

for net, values in points.items():
    print(f"sources.{net} = [" + ", ".join(f'["{l}", {x:.3f}, {y:.3f}]' for l, x, y in values) + "]")
