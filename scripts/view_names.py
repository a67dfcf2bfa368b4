#!/usr/bin/env python3
"""Check the cell names of a set of hand-off views: one name for the top and one for the bank in every view,
and none of another product's."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

KIT_CELLS = r".*_ASAP7_75t_(R|L|SL)|fakeram_\w+|fakeregfile_\w+|VIA_\w+"


def gds_names(path):
    layout = db.Layout()
    layout.read(str(path))
    names = [("top cell", cell.name) for cell in layout.top_cells()]
    for cell in layout.each_cell():
        names.append(("structure", cell.name))
        for instance in cell.each_inst():
            names.append((f"placed in {cell.name}", instance.cell.name))
    return names


def lef_names(path):
    text = path.read_text()
    return ([("MACRO", name) for name in re.findall(r"^MACRO\s+(\S+)", text, re.M)]
            + [("FOREIGN", name) for name in re.findall(r"^\s*FOREIGN\s+(\S+)", text, re.M)])


def liberty_names(path):
    text = path.read_text()
    libraries = re.findall(r"^library\s*\(\s*\"?([^\s\")]+)", text, re.M)
    return ([("library", re.sub(r"_(slow|typical|fast)$", "", name)) for name in libraries]
            + [("cell", name) for name in re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)", text, re.M)])


def verilog_names(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(), flags=re.S)
    names = [("module", name) for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)]
    for master, instance in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            names.append((f"instance {instance.lstrip(chr(92))}", master))
    return names


def sdc_names(path):
    return [("current_design", name) for name in re.findall(r"^\s*current_design\s+(\S+)", path.read_text(), re.M)]


def spef_names(path):
    names = []
    with open(path) as source:
        for line in source:
            design = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if design:
                names.append(("*DESIGN", design.group(1)))
            for master in re.findall(r"\*D\s+(\S+)", line):
                names.append(("*D", master))
    return names


# the structures that two layouts both hold, and those of them whose shapes or placements differ
def shared_structures(path, other_path):
    layouts = []
    for source in (path, other_path):
        layout = db.Layout()
        layout.read(str(source))
        layouts.append(layout)
    mine, theirs = layouts
    names = sorted({cell.name for cell in mine.each_cell()} & {cell.name for cell in theirs.each_cell()})

    def content(layout, cell):
        shapes = {}
        for layer in layout.layer_indexes():
            region = db.Region(cell.shapes(layer))
            if not region.is_empty():
                info = layout.get_info(layer)
                shapes[(info.layer, info.datatype)] = region
        placements = sorted((instance.cell.name, str(instance.dcplx_trans)) for instance in cell.each_inst())
        return shapes, placements

    differing = []
    for name in names:
        (shapes, placements), (other_shapes, other_placements) = (content(layout, layout.cell(name)) for layout in layouts)
        if (placements != other_placements or set(shapes) != set(other_shapes)
                or any(not (shapes[layer] ^ other_shapes[layer]).is_empty() for layer in shapes)):
            differing.append(name)
    return names, differing


READERS = {".gds": gds_names, ".lef": lef_names, ".lib": liberty_names, ".v": verilog_names, ".sdc": sdc_names,
           ".spef": spef_names}
# where each view of the top or the bank must name the level itself
OWN_NAME = {".gds": "top cell", ".lef": "MACRO", ".lib": "cell", ".v": "module", ".sdc": "current_design",
            ".spef": "*DESIGN"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bank", required=True)
    parser.add_argument("--released", action="append", default=[], help="a cell name of the other product")
    parser.add_argument("--kit", default=KIT_CELLS, help="names of the kit's cells and of generated vias")
    parser.add_argument("--other-gds", help="another product's GDS, whose structures of the same name must be equal")
    args = parser.parse_args()

    kit = re.compile(args.kit)
    folder = Path(args.views)
    files = sorted(path for path in folder.iterdir() if path.is_file())
    if not files:
        sys.exit(f"view names: no views in {folder}")
    problems = []
    seen = {}
    for path in files:
        level = next((name for name in (args.top, args.bank) if re.match(rf"{re.escape(name)}[._]", path.name)), None)
        if level is None:
            problems.append(f"{path.name}: the file is named after neither {args.top} nor {args.bank}")
            continue
        reader = READERS.get(path.suffix)
        if reader is None:
            problems.append(f"{path.name}: no reader for this kind of view")
            continue
        names = reader(path)
        own = {name for place, name in names if place == OWN_NAME[path.suffix]}
        if own != {level}:
            problems.append(f"{path.name}: names {', '.join(sorted(own)) or 'nothing'} as its "
                            f"{OWN_NAME[path.suffix]}, not {level}")
        design = set()
        for place, name in names:
            if name in args.released:
                problems.append(f"{path.name}: {place} keeps the released name {name}")
            elif name not in (args.top, args.bank) and not kit.fullmatch(name):
                problems.append(f"{path.name}: {place} is {name}, a cell of neither level nor of the kit")
            elif not kit.fullmatch(name):
                design.add(name)
        if level == args.top and path.suffix in (".gds", ".v", ".spef") and args.bank not in design:
            problems.append(f"{path.name}: the top does not refer to {args.bank}")
        seen[path.name] = sorted(design)

    if args.other_gds:
        top_gds = folder / f"{args.top}.gds"
        if not top_gds.is_file():
            problems.append(f"no {top_gds.name} to hold against {args.other_gds}")
        else:
            shared, differing = shared_structures(top_gds, args.other_gds)
            print(f"view names: {top_gds.name} shares {len(shared)} structure names with {args.other_gds}, "
                  f"{len(shared) - len(differing)} of them equal")
            problems += [f"{top_gds.name}: structure {name} differs from the one of that name in {args.other_gds}"
                         for name in differing]
            if not shared:
                problems.append(f"{top_gds.name} shares no structure with {args.other_gds}")

    for name, design in seen.items():
        print(f"view names: {name:<28} {' '.join(design)}")
    for problem in problems[:20]:
        print(f"view names: {problem}")
    if problems:
        print(f"VIEW NAMES FAIL: {len(problems)} problems in {folder}")
        return 1
    print(f"VIEW NAMES PASS: {len(seen)} views name the top {args.top} and the bank {args.bank} alone"
          + (f", none of {', '.join(args.released)}" if args.released else "")
          + (f", and the structures shared with {args.other_gds} are equal" if args.other_gds else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
