#!/usr/bin/env python3
"""Narrow a block abstract's blockage on its supply strap layer to the strap shapes.

The abstract writer bloats every occupied layer over the whole outline. On the layer that carries only the
supply straps, that would take every track across the block from the level above, so the blockage there is
replaced by the supply pins' own shapes.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"strap_blockage: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().split("\n")

    # supply pin shapes on the strap layer
    straps = []
    pin = None
    use = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, use, layer = words[1], None, None
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and use in ("POWER", "GROUND") and layer == args.layer and words[0] == "RECT":
            straps.append(" ".join(words[1:5]))
    if not straps:
        fail(f"{args.lef} has no supply pin shape on {args.layer}")

    # the pin's edge slivers lie inside its strap
    boxes = [tuple(float(value) for value in rect.split()) for rect in straps]
    inside = lambda a, b: a != b and b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]
    straps = [rect for rect, box in zip(straps, boxes) if not any(inside(box, other) for other in boxes)]

    # the blockage on that layer, one full-outline rectangle as written
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        fail(f"{args.lef} has no OBS section")
    end = next(i for i in range(start, len(lines)) if lines[i].strip() == "END")
    header = next((i for i in range(start, end) if lines[i].split()[:2] == ["LAYER", args.layer]), None)
    if header is None:
        fail(f"{args.lef} has no blockage on {args.layer}")
    body = header + 1
    while body < end and lines[body].split()[0] == "RECT":
        body += 1
    if body - header != 2:
        fail(f"{args.lef} blocks {args.layer} with {body - header - 1} rectangles, one was expected")
    indent = re.match(r"\s*", lines[header + 1]).group(0)
    lines[header + 1:body] = [f"{indent}RECT  {rect} ;" for rect in straps]

    with open(args.lef, "w") as handle:
        handle.write("\n".join(lines))
    print(f"strap_blockage: {args.layer} blocked at {len(straps)} strap shapes in {args.lef}")


if __name__ == "__main__":
    main()
