#!/usr/bin/env python3
"""Hold a bank abstract's obstructions to its supply straps: the lower layers blocked over the whole outline,
the strap layer blocked exactly where the supply pins are."""
import argparse
import re
import sys

import klayout.db as db

from pin_tables import read_lef

SUPPLIES = ("POWER", "GROUND")
DBU = 1000


def fail(message):
    sys.exit(f"bank abstract: {message}")


def box(x1, y1, x2, y2):
    return db.Box(*(round(value * DBU) for value in (x1, y1, x2, y2)))


def obstructions(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO\s+{re.escape(macro)}\b(.*?)^END\s+{re.escape(macro)}\b", text, re.M | re.S).group(1)
    blocks = re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if len(blocks) != 1:
        fail(f"{path} has {len(blocks)} OBS blocks, one is expected")
    layers = {}
    layer = None
    for statement in (part.strip() for part in blocks[0].split(";")):
        if not statement:
            continue
        words = statement.split()
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            layers.setdefault(layer, db.Region())
        elif words[0] == "RECT" and len(words) == 5 and layer:
            layers[layer].insert(box(*(float(word) for word in words[1:])))
        else:
            fail(f"unparsed obstruction statement in {path}: {statement}")
    return layers


def area(region):
    return region.area() / DBU / DBU


def extent(region):
    bounds = region.bbox()
    return " ".join(f"{value / DBU:g}" for value in (bounds.left, bounds.bottom, bounds.right, bounds.top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--straps", default="M6", help="layer of the supply pins, blocked at the pins alone")
    parser.add_argument("--blocked", nargs="+", default=["M1", "M2", "M3", "M4", "M5"],
                        help="layers blocked over the whole outline")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    macro, width, height, pins = read_lef(args.lef)
    outline = db.Region(box(0, 0, width, height))
    blocked = obstructions(args.lef, macro)
    faults = []

    for layer in args.blocked:
        open_area = outline - blocked.get(layer, db.Region())
        if not open_area.is_empty():
            faults.append(f"{layer} is open over {area(open_area):.3f} um2 of the outline, within {extent(open_area)}")

    # the strap shapes of each supply net, merged, so that a strap drawn as several rectangles counts once
    straps = db.Region()
    counts = {}
    for pin in pins:
        if pin["use"] not in SUPPLIES:
            continue
        shapes = db.Region()
        for layer, *rect in pin["shapes"]:
            if layer == args.straps:
                shapes.insert(box(*rect))
        counts[pin["name"]] = shapes.merged().count()
        straps += shapes
    for net in args.nets:
        if not counts.get(net):
            faults.append(f"{net} has no pin on {args.straps}")

    strap_blockage = blocked.get(args.straps, db.Region())
    beyond = strap_blockage - straps
    bare = straps - strap_blockage
    if not beyond.is_empty():
        faults.append(f"{args.straps} is blocked beyond its supply pins over {area(beyond):.3f} um2, "
                      f"within {extent(beyond)}")
    if not bare.is_empty():
        faults.append(f"{area(bare):.3f} um2 of the {args.straps} supply pins are not blocked, within {extent(bare)}")
    if not (straps - outline).is_empty():
        faults.append(f"{args.straps} supply pins reach beyond the outline")

    pins_text = ", ".join(f"{net} {counts.get(net, 0)}" for net in args.nets)
    print(f"bank abstract: {macro} {width} x {height} um, {args.straps} supply pins {pins_text}, "
          f"obstructions on {', '.join(sorted(blocked))}")
    for fault in faults:
        print(f"bank abstract: {fault}")
    if faults:
        fail(f"{len(faults)} fault{'s' if len(faults) > 1 else ''} in {args.lef}")
    print(f"BANK ABSTRACT PASS: {'/'.join(args.blocked)} blocked over the outline, {args.straps} blocked exactly at "
          f"its {sum(counts.get(net, 0) for net in args.nets)} supply pins")


if __name__ == "__main__":
    main()
