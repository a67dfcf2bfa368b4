#!/usr/bin/env python3
"""Copy or check the block's GDS, with the bank's own layout in every bank instance."""
import argparse
import re
import shutil
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"block gds: {message}")


def def_facts(path, bank):
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    count = len(re.findall(rf"^\s*-\s+\S+\s+{re.escape(bank)}\s", components, re.M))
    return design, die, count


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


# every layer of the bank, flattened, against the bank's own GDS
def bank_differences(layout, cell, reference, reference_cell):
    layers = {}
    for source, index in ((layout, 0), (reference, 1)):
        for layer in source.layer_indexes():
            info = source.get_info(layer)
            layers.setdefault((info.layer, info.datatype), [None, None])[index] = layer
    if abs(layout.dbu - reference.dbu) > 1e-9 * layout.dbu:
        fail(f"database units differ: {layout.dbu} and {reference.dbu}")
    store = db.DeepShapeStore()
    store.threads = 4
    differences = []
    for (number, datatype), (mine, theirs) in sorted(layers.items()):
        region = db.Region(cell.begin_shapes_rec(mine), store) if mine is not None else db.Region()
        expected = db.Region(reference_cell.begin_shapes_rec(theirs), store) if theirs is not None else db.Region()
        difference = region ^ expected
        if not difference.is_empty():
            differences.append(f"{number}/{datatype}: {difference.area() * layout.dbu ** 2:.3f} um2")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the top's GDS, or the hand-off GDS with --check")
    parser.add_argument("--bank-gds", required=True)
    parser.add_argument("--bank", default="dbc_bank")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--allow-empty", default="fake.*", help="cells that the kit ships without layout")
    parser.add_argument("--out")
    args = parser.parse_args()

    design, die, bank_count = def_facts(args.def_path, args.bank)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"top cells {tops}, expected [{design}]")
    top = layout.cell(design)
    box = top.dbbox()
    if [round(value, 3) for value in (box.left, box.bottom, box.right, box.top)] != [round(value, 3) for value in die]:
        fail(f"{design} spans {box}, the DEF's die is {die}")

    if not layout.has_cell(args.bank):
        fail(f"no cell {args.bank}")
    bank = layout.cell(args.bank)
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == bank.cell_index())
    if placed != bank_count:
        fail(f"{placed} instances of {args.bank} in {design}, the DEF places {bank_count}")

    reference = db.Layout()
    reference.read(args.bank_gds)
    if not reference.has_cell(args.bank):
        fail(f"{args.bank_gds} has no cell {args.bank}")
    reference_bank = reference.cell(args.bank)

    merged = False
    if bank.is_empty():
        if not args.out:
            fail(f"{args.bank} is empty")
        # a ghost cell takes the content of the cell of the same name; every other cell already present is kept
        bank.ghost_cell = True
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        layout.read(args.bank_gds, options)
        bank = layout.cell(args.bank)
        merged = True
        print(f"block gds: {args.bank} was empty in {args.gds}; merged {args.bank_gds}")

    if bank.dbbox() != reference_bank.dbbox():
        fail(f"{args.bank} spans {bank.dbbox()} here and {reference_bank.dbbox()} in {args.bank_gds}: "
             f"the top was laid out against another bank")
    differences = bank_differences(layout, bank, reference, reference_bank)
    if differences:
        fail(f"{args.bank} differs from {args.bank_gds} on {len(differences)} layers ({', '.join(differences[:4])})")

    allowed = re.compile(args.allow_empty)
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not allowed.fullmatch(cell.name))
    if empty:
        fail(f"{len(empty)} cells without layout: {', '.join(empty[:8])}")
    kept_empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())

    if args.out:
        if merged:
            layout.write(args.out)
        else:
            shutil.copyfile(args.gds, args.out)
    print(f"block gds: {design} {box.width():.3f} x {box.height():.3f} um, {placed} x {args.bank} "
          f"({shape_count(layout, bank)} shapes of its own, equal to {args.bank_gds}), "
          f"without layout: {', '.join(kept_empty) or 'none'}")


if __name__ == "__main__":
    main()
