#!/usr/bin/env python3
"""Write the pin order tables of the Chip Integration document from the block's LEF abstract."""
import argparse
import hashlib
import re
import statistics
import sys
import textwrap

EDGES = {
    "north": "west to east",
    "south": "west to east",
    "west": "south to north",
    "east": "south to north",
}


def fail(message):
    sys.exit(f"pin tables: {message}")


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S)
    if not macro:
        fail(f"no macro in {path}")
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(2)).groups())
    pins = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
        use = re.search(r"USE\s+(\S+)\s*;", body)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", body)
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT\s+[^;]+;)+)", body):
            for rect in re.findall(r"RECT\s+([^;]+);", rects):
                shapes.append((layer, *(float(value) for value in rect.split())))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL",
                     "direction": direction.group(1) if direction else None, "shapes": shapes})
    if not pins:
        fail(f"no pins in {path}")
    return macro.group(1), width, height, pins


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    touching = [edge for edge, on in (("west", x1 <= 0.0005), ("east", x2 >= width - 0.0005),
                                      ("south", y1 <= 0.0005), ("north", y2 >= height - 0.0005)) if on]
    if len(touching) != 1:
        return None
    return touching[0]


def split_name(name):
    bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (bit.group(1), int(bit.group(2))) if bit else (name, None)


# consecutive pins of one bus whose bits step by one form a run; the rest are listed by name
def runs_of(pins):
    runs = []
    for position, name in pins:
        bus, bit = split_name(name)
        last = runs[-1] if runs else None
        if last and last["bus"] == bus and bit is not None and last["bits"][-1] is not None:
            step = bit - last["bits"][-1]
            if abs(step) == 1 and last.get("step", step) == step:
                last["step"] = step
                last["bits"].append(bit)
                last["positions"].append(position)
                last["names"].append(name)
                continue
        runs.append({"bus": bus, "bits": [bit], "positions": [position], "names": [name]})

    # a run breaks where its pins leave a gap far above their usual spacing
    split = []
    for run in runs:
        gaps = [b - a for a, b in zip(run["positions"], run["positions"][1:])]
        if not gaps:
            split.append(run)
            continue
        usual = statistics.median(gaps)
        start = 0
        for index, gap in enumerate(gaps, 1):
            if gap > 10 * usual:
                split.append({key: run[key][start:index] for key in ("bits", "positions", "names")} | {"bus": run["bus"]})
                start = index
        split.append({key: run[key][start:] for key in ("bits", "positions", "names")} | {"bus": run["bus"]})

    # single pins next to each other share a row, unless a gap far above the edge's usual spacing parts them
    edge_gaps = [b[0] - a[0] for a, b in zip(pins, pins[1:])]
    usual = statistics.median(edge_gaps) if edge_gaps else 0
    rows = []
    for run in split:
        single = len(run["names"]) == 1
        if single and rows and rows[-1]["single"] and run["positions"][0] - rows[-1]["positions"][-1] <= 10 * usual:
            rows[-1]["names"] += run["names"]
            rows[-1]["positions"] += run["positions"]
            continue
        rows.append(run | {"single": single})
    return rows


def pitch_text(positions):
    gaps = sorted(round(b - a, 3) for a, b in zip(positions, positions[1:]))
    if not gaps:
        return ""
    if gaps[-1] - gaps[0] < 0.0015:
        return f"{gaps[0]:.3f}"
    return f"{gaps[0]:.3f} to {gaps[-1]:.3f}"


def row_cells(row, layer):
    if row["single"]:
        pins = ", ".join(f"``{name}``" for name in row["names"])
        order = "as listed" if len(row["names"]) > 1 else "single pin"
    else:
        pins = f"``{row['bus']}[{row['bits'][0]}:{row['bits'][-1]}]``"
        order = "ascending" if row["bits"][-1] > row["bits"][0] else "descending"
    return [pins, layer, f"{row['positions'][0]:.3f}", f"{row['positions'][-1]:.3f}", pitch_text(row["positions"]), order]


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return lines


# the lines take the place of the section's title and text, up to the next section of the same level
def replace_section(path, section, lines):
    doc = open(path).read().split("\n")
    start = next((index for index, line in enumerate(doc[:-1]) if line == section and set(doc[index + 1]) == {"="}), None)
    if start is None:
        fail(f"{path} has no section {section}")
    following = next((index for index in range(start + 2, len(doc) - 1)
                      if doc[index] and doc[index - 1] == "" and doc[index + 1] and set(doc[index + 1]) == {"="}), None)
    lines = list(lines)
    while lines[-1] == "":
        lines.pop()
    text = doc[:start] + lines + (["", ""] + doc[following:] if following else [])
    open(path, "w").write("\n".join(text).rstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--section", default="Pin order")
    parser.add_argument("--command", default="make pin-tables")
    parser.add_argument("--listing", default="make views", help="the command that lists the abstract with its SHA-256")
    parser.add_argument("--pair", default="rx_in_:rx_out_", help="prefixes of the bus that enters west and leaves east")
    args = parser.parse_args()

    macro, width, height, pins = read_lef(args.lef)
    by_edge = {edge: [] for edge in EDGES}
    layers = {edge: set() for edge in EDGES}
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        shape = pin["shapes"][0]
        edge = edge_of(shape, width, height)
        if edge is None:
            fail(f"{pin['name']} is on no single edge")
        _, x1, y1, x2, y2 = shape
        position = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
        by_edge[edge].append((round(position, 4), pin["name"]))
        layers[edge].add(shape[0])
    for edge in EDGES:
        by_edge[edge].sort()
        if len(layers[edge]) > 1:
            fail(f"the {edge} edge has pins on {sorted(layers[edge])}; one layer an edge is expected")

    # the receive bus: bit i west and east in the same order, with the heights compared bit by bit
    into, out = args.pair.split(":")
    west = [(position, name) for position, name in by_edge["west"] if name.startswith(into)]
    east = [(position, name) for position, name in by_edge["east"] if name.startswith(out)]
    west_order = [out + name[len(into):] for _, name in west]
    east_order = [name for _, name in east]
    if not west or west_order != east_order:
        first = next((index for index, (a, b) in enumerate(zip(west_order, east_order)) if a != b), min(len(west), len(east)))
        fail(f"the bit order of {into}* on the west edge and {out}* on the east edge differs at position {first}")
    offset = max(abs(a[0] - b[0]) for a, b in zip(west, east))

    header = ["Pins", "Layer", "First (um)", "Last (um)", "Pitch (um)", "Bit order"]
    lines = [args.section, "=" * len(args.section), ""]
    digest = hashlib.sha256(open(args.lef, "rb").read()).hexdigest()
    lines += textwrap.wrap(f"The tables in this section are generated from the LEF abstract of ``{macro}`` by "
                           f"``{args.command}`` and are not edited by hand. This version was written from the "
                           f"abstract whose SHA-256 begins {digest[:16]}, as ``{args.listing}`` lists it. Coordinates "
                           f"are pin centres from the lower left corner of the block, which is {width:.3f} x "
                           f"{height:.3f} um. Rows follow the edge, and the bit order is read in the same "
                           "direction.", 78) + [""]
    for edge, direction in EDGES.items():
        title = f"{edge.capitalize()} edge, {direction}"
        lines += [title, "-" * len(title), ""]
        rows = [row_cells(row, next(iter(layers[edge]))) for row in runs_of(by_edge[edge])]
        lines += list_table(header, rows, [30, 8, 14, 14, 18, 16]) + [""]
    if offset < 0.0005:
        closing = f"Bit i of ``{into}*`` and ``{out}*`` is in the same order on both edges and at the same height."
    else:
        closing = (f"Bit i of ``{into}*`` and ``{out}*`` is in the same order on both edges, and its heights differ "
                   f"by {offset:.3f} um at most.")
    lines += textwrap.wrap(closing, 78) + [""]

    title = "Supply pins"
    lines += [title, "-" * len(title), ""]
    rows = []
    for pin in sorted(supplies, key=lambda pin: pin["name"]):
        centres = sorted(round((x1 + x2) / 2, 4) for _, x1, _, x2, _ in pin["shapes"])
        layer_names = sorted({shape[0] for shape in pin["shapes"]})
        rows.append([f"``{pin['name']}``", ", ".join(layer_names), str(len(centres)), f"{centres[0]:.3f}",
                     f"{centres[-1]:.3f}", pitch_text(centres)])
    lines += list_table(["Net", "Layer", "Straps", "First x (um)", "Last x (um)", "Pitch (um)"], rows,
                        [14, 10, 10, 18, 18, 18]) + [""]

    replace_section(args.doc, args.section, lines)
    print(f"pin tables: {sum(len(by_edge[edge]) for edge in EDGES)} signal pins and {len(supplies)} supply pins "
          f"of {macro} into {args.doc}, section {args.section}")


if __name__ == "__main__":
    main()
