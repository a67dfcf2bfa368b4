#!/usr/bin/env python3
"""Write the floorplan tables of a product's Chip Integration section from its final layouts, its whole sign-off
runs, its bench's latency run and the project's own checks."""
import argparse
import csv
import hashlib
import json
import re
import statistics
import sys
import textwrap
import tomllib
from collections import Counter, defaultdict

from latency_table import read_log
from package_sizes import Package, parse_defines
from pin_tables import list_table, replace_section

SPARE_KINDS = "nand2|nor2|xor2|xnor2|inv|ao22|ao21|oa22|oa21|buf|reg|tielo|tiehi"
# clock classes of the port registers, by the unit that holds them; the first match wins
PORT_CLASSES = [
    ("receive stage", r"u_rx_stage\."),
    ("ingress doorbell (``push_doorbell``)", r"u_ingress_port\..*push_doorbell"),
    ("ingress valid, ready and credits", r"u_ingress_port\.|u_ingress_fifo\."),
    ("verdicts", r"u_verdict_port\."),
    ("egress", r"u_egress_port\.|u_drain_arbiter\."),
    ("register port", r"u_reg_port\."),
    ("reset stage A", r"u_reset_pipe\."),
]


def fail(message):
    sys.exit(f"floorplan note: {message}")


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(str(error))


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"{path} has no {name} section")
    return text[start:end]


class Layout:
    def __init__(self, path):
        text = read_text(path)
        self.path = path
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()
        box = [int(value) / self.units for value in die]
        self.width, self.height = box[2] - box[0], box[3] - box[1]
        self.components = {}
        for name, master, x, y, orientation in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                section(text, "COMPONENTS", path), re.M):
            self.components[name.replace("\\", "")] = (master, int(x) / self.units, int(y) / self.units, orientation)
        self.nets = section(text, "NETS", path)
        self.special = section(text, "SPECIALNETS", path)
        self.vias = section(text, "VIAS", path) if "\nVIAS " in text else ""


def shown(path):
    return "build/" + path.split("/build/", 1)[1] if "/build/" in path else path


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()[:16]


def table(header, rows, widths):
    return list_table(header, rows, widths) + [""]


def paragraph(text):
    return textwrap.wrap(text, 78) + [""]


def subsection(title):
    return [title, "-" * len(title), ""]


def number(value):
    return f"{value:,}"


# bank places and latency
def bank_index(name):
    return int(re.search(r"\[(\d+)\]", name).group(1))


def bank_places(layout, bank, banks, latency_log):
    placed = sorted(((name, place) for name, place in layout.components.items() if place[0] == bank),
                    key=lambda item: bank_index(item[0]))
    if len(placed) != banks:
        fail(f"{layout.path} places {len(placed)} instances of {bank}, the RTL has {banks} banks")
    try:
        run_banks, rows, passed = read_log(latency_log)
    except (OSError, ValueError) as error:
        fail(str(error))
    if run_banks != banks or not passed:
        fail(f"{latency_log} is a run of {run_banks} banks{'' if passed else ' that did not pass'}, "
             f"the RTL has {banks}")
    columns = sorted({place[1] for _, place in placed})
    rows_out = []
    for name, (_, x, y, orientation) in placed:
        index = bank_index(name)
        if index not in rows:
            fail(f"{latency_log} has no row for bank {index}")
        doorbells, lowest, highest = rows[index]
        row = "north" if y > layout.height / 2 else "south"
        label = {"N": "N (R0)", "FS": "FS (MX)"}.get(orientation, orientation)
        queues = f"{index}, {index + banks}, ... {number(index + banks * 255)}"
        rows_out.append([f"``{name}``", str(columns.index(x)), f"{row}, {label}", f"{x:.3f}", f"{y:.3f}", queues,
                         str(doorbells), str(lowest) if lowest == highest else f"{lowest} to {highest}"])
    worst = max(row[2] for row in rows.values())
    return rows_out, worst, placed


def region_bounds(placed, bank_width, bank_height):
    south = min(place[2] for _, place in placed)
    north = max(place[2] for _, place in placed)
    xs = sorted({place[1] for _, place in placed})
    middle = len(xs) // 2
    channel = (xs[middle - 1] + bank_width, xs[middle])
    return south, north, channel, bank_height


def region_of(x, y, bounds):
    south, north, channel, bank_height = bounds
    if y < south:
        return "south strip"
    if y >= north + bank_height:
        return "north strip"
    if south + bank_height <= y < north:
        return "spine"
    half = "south" if y < south + bank_height else "north"
    if channel[0] <= x <= channel[1]:
        return f"{half} channel"
    return f"over the {half} bank row"


# spare groups by region, and the spares that the final layout has taken into a net of the design
def spare_groups(layout):
    groups = defaultdict(list)
    for name, (master, x, y, _) in layout.components.items():
        match = re.fullmatch(rf"spare_(\w+?)_({SPARE_KINDS})(?:_\d+)?", name)
        if match:
            groups[match.group(1)].append((name, match.group(2), x, y))
    taken = set()
    for record in layout.nets.split(";"):
        net = re.match(r"\s*-\s+(\S+)", record)
        if not net or net.group(1).startswith("spare_"):
            continue
        for instance in re.findall(r"\(\s*(spare_\S+)\s+\S+\s*\)", record):
            taken.add(instance)
    return groups, taken


def spare_rows(groups, taken, region_at):
    regions = defaultdict(lambda: {"groups": 0, "taken": 0, "kinds": Counter()})
    for group, cells in groups.items():
        x = statistics.mean(cell[2] for cell in cells)
        y = statistics.mean(cell[3] for cell in cells)
        region = regions[region_at(x, y)]
        region["groups"] += 1
        for name, kind, _, _ in cells:
            if name in taken:
                region["taken"] += 1
            elif kind != "tielo":
                region["kinds"][kind] += 1
    order = ["north strip", "north channel", "spine", "south channel", "south strip", "over the north bank row",
             "over the south bank row"]
    rows = []
    for name in sorted(regions, key=lambda name: order.index(name) if name in order else len(order)):
        region = regions[name]
        kinds = region["kinds"]
        rows.append([name, str(region["groups"]), str(region["taken"]), str(sum(kinds.values())),
                     str(kinds["nand2"]), str(kinds["nor2"]), str(kinds["reg"])])
    return rows


# the cut layers and metals that each via name stands for
def via_layers(layout, tech_lef):
    layers = {}
    for name, body in re.findall(r"^VIA\s+(\S+).*?\n(.*?)^END\s+\1", read_text(tech_lef), re.M | re.S):
        layers[name] = set(re.findall(r"LAYER\s+(\S+)\s*;", body))
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", layout.vias, re.M | re.S):
        found = re.search(r"LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
        layers[name] = set(found.groups()) if found else set(re.findall(r"RECT\s+(\S+)", body))
    return layers


def wiring(layout, tech_lef):
    layers = via_layers(layout, tech_lef)
    wired, landed, cuts = Counter(), Counter(), Counter()
    for line in layout.nets.splitlines():
        segment = re.match(r"\s*(?:\+\s*)?(?:ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?(.*)$", line)
        if not segment:
            continue
        layer, rest = segment.groups()
        shape, _, patch = rest.partition("RECT")
        points = re.findall(r"\(\s*\S+\s+\S+(?:\s+\S+)?\s*\)", shape)
        via = shape.rsplit(")", 1)[-1].replace(";", " ").split()
        if via and via[0] != "+":
            if via[0] not in layers:
                fail(f"{layout.path}: no layers for via {via[0]}")
            for part in layers[via[0]]:
                (cuts if part.startswith("V") else landed)[part] += 1
        if len(points) >= 2 or patch:
            wired[layer] += 1
    supply = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\b", layout.special))
    return wired, landed, cuts, supply


def layer_range(names):
    ordered = sorted(names, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if not ordered:
        return "none"
    numbers = [int(re.sub(r"\D", "", name)) for name in ordered]
    prefix = re.sub(r"\d", "", ordered[0])
    if numbers == list(range(numbers[0], numbers[-1] + 1)) and len(numbers) > 2:
        return f"{prefix}{numbers[0]} to {prefix}{numbers[-1]}"
    return ", ".join(ordered)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", required=True)
    parser.add_argument("--section", required=True)
    parser.add_argument("--command", required=True, help="the make target that runs this script")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--bank-def", required=True, help="the bank's final DEF")
    parser.add_argument("--bank", default="dbc_bank", help="the bank's master in the top's DEF")
    parser.add_argument("--level-names", nargs=2, metavar=("TOP", "BANK"), required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--latency", required=True, help="the bench's latency run")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--bank-report", required=True)
    parser.add_argument("--config", required=True, help="the top's sign-off configuration, for the feed points")
    parser.add_argument("--bump-pitch", type=float, required=True)
    parser.add_argument("--bump-pad", type=float, required=True)
    parser.add_argument("--voltage", type=float, default=0.7)
    parser.add_argument("--chains", required=True, help="the chain table of the scan check")
    parser.add_argument("--clock", nargs=2, action="append", required=True, metavar=("CORNER", "LOG"),
                        help="a clock tree check log, its clock_tree.csv beside it in MODE_CORNER/")
    args = parser.parse_args()

    top_name, bank_name = args.level_names
    banks = Package(args.package, parse_defines(args.define)).value("NUM_BANKS")
    top = Layout(args.def_path)
    bank = Layout(args.bank_def)
    try:
        top_report = json.load(open(args.top_report))
        bank_report = json.load(open(args.bank_report))
        config = tomllib.load(open(args.config, "rb"))
    except (OSError, ValueError) as error:
        fail(str(error))

    lines = [args.section, "=" * len(args.section), ""]
    lines += paragraph(
        f"The tables in this section are generated by ``{args.command}`` (``scripts/floorplan_note.py``) and are not "
        f"edited by hand. They were written from the final layouts of ``{top_name}`` (``{shown(top.path)}``, SHA-256 "
        f"beginning {digest(top.path)}) and ``{bank_name}`` (``{shown(bank.path)}``, {digest(bank.path)}), the whole "
        f"sign-off runs whose reports are ``{shown(args.top_report)}`` and ``{shown(args.bank_report)}`` (verdicts "
        f"{top_report.get('verdict', 'none')} and {bank_report.get('verdict', 'none')}), the latency run "
        f"``{shown(args.latency)}`` and the project's own scan and clock tree checks on the same layouts. Positions "
        f"are in um from the lower-left corner of the block, which is {top.width:.3f} x {top.height:.3f} um.")

    # banks
    bank_width, bank_height = bank.width, bank.height
    bank_rows, worst, placed = bank_places(top, args.bank, banks, args.latency)
    lines += subsection("Bank places and verdict latency")
    lines += paragraph(
        f"Each bank is an instance of ``{bank_name}``, {bank_width:.3f} x {bank_height:.3f} um. The origin is the "
        "lower-left corner of the placed bank. The latency is counted in cycles from the ingress register to the "
        f"verdict register without bank contention, over the doorbells that the latency run sends to each bank. "
        f"The worst bank takes {worst} cycles.")
    lines += table(["Instance", "Column", "Row, orientation", "x (um)", "y (um)", "Queues", "Doorbells",
                         "Latency (cycles)"], bank_rows, [20, 8, 16, 10, 10, 18, 9, 9])

    # bumps and current
    bump_columns = int((top.width - args.bump_pad) // args.bump_pitch) + 1
    bump_rows = int((top.height - args.bump_pad) // args.bump_pitch) + 1
    x0 = (top.width - (bump_columns - 1) * args.bump_pitch) / 2
    y0 = (top.height - (bump_rows - 1) * args.bump_pitch) / 2
    vdd = sum(1 for row in range(bump_rows) for column in range(bump_columns) if (row + column) % 2 == 0)
    sources = config.get("power", {}).get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        fail(f"{args.config} gives no feed points for VDD and VSS")
    figures = top_report.get("figures", {})
    needed = ("power_mw", "macro_power_mw")
    if any(name not in figures for name in needed) or "power_mw" not in bank_report.get("figures", {}):
        fail("the sign-off reports lack their power figures")
    power = figures["power_mw"]
    bank_power = bank_report["figures"]["power_mw"]
    lines += subsection("Bumps and current")
    lines += paragraph(
        f"The block requires {bump_columns} columns and {bump_rows} rows of bumps at a pitch of {args.bump_pitch:g} "
        f"um, with {args.bump_pad:g} um pads on its M9 straps, in a checkerboard whose bump at the south-west corner "
        f"is on ``VDD``. The top's sign-off configuration feeds them at {len(sources['VDD'])} points on ``VDD`` and "
        f"{len(sources['VSS'])} on ``VSS``. The current is the workload's power at {args.voltage:g} V. It rests on "
        "the RAMs' Liberty energies and the sign-off configuration's estimates, so it is an estimate.")
    lines += table(["Item", "Value"], [
        ["bump columns, x (um)", ", ".join(f"{x0 + step * args.bump_pitch:.3f}" for step in range(bump_columns))],
        ["bump rows, y (um)", ", ".join(f"{y0 + step * args.bump_pitch:.3f}" for step in range(bump_rows))],
        ["bumps on ``VDD`` and ``VSS``", f"{vdd} and {bump_columns * bump_rows - vdd}"],
        ["block power at the workload", f"{power:.2f} mW, of which {figures['macro_power_mw']:.2f} mW in the "
                                        f"{banks} banks"],
        ["bank power at the workload, own run", f"{bank_power:.3f} mW"],
        ["current through each of ``VDD`` and ``VSS``", f"{power / args.voltage:.0f} mA"],
    ], [40, 60])

    # clock
    lines += subsection("Clock insertion and port register windows")
    clock_rows = []
    summary = {}
    for corner, log_path in args.clock:
        log = read_text(log_path)
        found = re.search(r"mean insertion ([\d.]+) ps over all registers, ([\d.]+) ps over the (\d+) top "
                          r"registers", log)
        window = re.search(r"widest gap ([\d.]+) ps from the mean \(limit ([\d.]+) ps\) at (\S+)", log)
        verdict = re.search(r"^CLOCK TREE (PASS|FAIL)", log, re.M)
        if not (found and window and verdict):
            fail(f"{log_path} has no clock tree summary")
        mode_corner = re.search(r"mode (\w+), corner (\w+)", log)
        table_path = log_path.rsplit("/", 1)[0] + f"/{mode_corner.group(1)}_{mode_corner.group(2)}/clock_tree.csv"
        try:
            registers = list(csv.DictReader(open(table_path)))
        except OSError as error:
            fail(str(error))
        insertion = [float(row["insertion_ps"]) for row in registers if row["master"].startswith(("SDF", "DFF"))
                     and not row["pin"].split("/")[-2].startswith("spare_")]
        summary[corner] = (found.groups(), window.groups(), verdict.group(1), len(insertion), min(insertion),
                           max(insertion))
        classes = defaultdict(list)
        for row in registers:
            if row["port_register"] != "1":
                continue
            if row["set_aside"]:
                label = f"{'top' if row['group'] == 'top' else 'bank'} registers at the scan ports"
            else:
                label = next((name for name, pattern in PORT_CLASSES if re.search(pattern, row["pin"])), None)
                if label is None:
                    fail(f"{table_path}: port register {row['pin']} fits no class")
            classes[label].append(float(row["insertion_ps"]))
        clock_rows.append(classes)
    corners = [corner for corner, _ in args.clock]
    rows_out = []
    for corner in corners:
        (mean_all, mean_top, top_count), (gap, limit, widest), verdict, count, lowest, highest = summary[corner]
        rows_out.append([corner, number(count), f"{lowest:.1f}", f"{highest:.1f}", mean_all, mean_top,
                         f"{gap} ({verdict.lower()})"])
    lines += paragraph(
        "The insertion delay is the clock arrival at the register clock pins in the ``func`` mode, counted from the "
        "``clk`` pin, with the spare registers left out. Port budgets count from the mean arrival at the top's own "
        f"registers, and a port register must lie within {summary[corners[0]][1][1]} ps of it.")
    lines += table(["Corner", "Registers", "Min (ps)", "Max (ps)", "Mean (ps)", "Mean at the top (ps)",
                         "Widest port register from the top's mean (ps)"], rows_out, [10, 12, 10, 10, 10, 16, 32])
    labels = [name for name, _ in PORT_CLASSES] + [f"{level} registers at the scan ports" for level in ("bank", "top")]
    class_rows = []
    for label in labels:
        if not any(label in classes for classes in clock_rows):
            continue
        cells = [label, number(len(clock_rows[0].get(label, [])))]
        for classes in clock_rows:
            values = classes.get(label, [])
            if not values:
                cells.append("-")
            elif len(values) == 1:
                cells.append(f"{values[0]:.1f}")
            else:
                cells.append(f"{min(values):.1f} to {max(values):.1f}")
        class_rows.append(cells)
    lines += table(["Port registers", "Count"] + [f"{corner} (ps)" for corner in corners], class_rows,
                        [34, 10] + [56 // len(corners)] * len(corners))
    lines += paragraph(
        "The registers at the scan ports are held to the window in the ``shift`` mode, because ``scan_in`` and "
        "``scan_out`` carry no function with ``scan_en`` at 0.")

    # scan
    lines += subsection("Scan chains")
    chain_rows = []
    total = None
    for line in read_text(args.chains).splitlines():
        row = re.fullmatch(r"\s*(\d+)\s+(\d+)\s+([01])\s*", line)
        if row:
            chain_rows.append(tuple(int(value) for value in row.groups()))
        count = re.match(r"(\d+) scan flip-flops in (\d+) chains", line)
        if count:
            total = (int(count.group(1)), int(count.group(2)))
    expected = Package(args.package, parse_defines(args.define)).value("SCAN_CHAINS")
    if not total or len(chain_rows) != expected or total[1] != expected:
        fail(f"{args.chains} lists {len(chain_rows)} chains, the RTL has {expected}")
    scan_table = []
    for chain, flops, inverts in chain_rows:
        through = f"bank {chain}, ``g_bank[{chain}].u_bank``" if chain < banks else "top registers"
        scan_table.append([str(chain), through, number(flops), "yes" if inverts else "no"])
    lines += paragraph(
        f"Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The {expected} chains hold {number(total[0])} "
        "flip-flops, traced through the final netlists by the scan check, whose shift through every chain passed. "
        "An inverting chain delivers the complement of the bit shifted in. Spare registers are in no chain.")
    lines += table(["Chain", "Through", "Flip-flops", "Inverting"], scan_table, [10, 40, 25, 25])

    # spares
    lines += subsection("Spare cells by region")
    groups, taken = spare_groups(top)
    bounds = region_bounds(placed, bank_width, bank_height)
    bank_groups, bank_taken = spare_groups(bank)
    bank_cells = sum(len(cells) for cells in bank_groups.values())
    lines += paragraph(
        f"The top holds {len(groups)} spare groups of {sum(len(cells) for cells in groups.values())} cells, of which "
        f"{len(taken)} are taken, and each bank {len(bank_groups)} groups of {bank_cells} cells, of which "
        f"{len(bank_taken)} are taken. A top group is counted in the region that holds the centre of its cells. A "
        "spare is taken when one of its pins is on a net of the design. The tie-low cells are not counted as "
        "spares left.")
    rows = spare_rows(groups, taken, lambda x, y: region_of(x, y, bounds))
    rows += spare_rows(bank_groups, bank_taken, lambda x, y: f"each ``{bank_name}``")
    lines += table(["Region", "Groups", "Taken", "Left", "``NAND2``", "``NOR2``", "``SDFHx1``"], rows,
                        [28, 10, 10, 10, 14, 14, 14])

    # masks
    lines += subsection("Masks of a metal-only change")
    mask_rows = []
    for name, layout in ((bank_name, bank), (top_name, top)):
        wired, landed, cuts, supply = wiring(layout, args.tech_lef)
        under_vias = set(landed) - set(wired)
        landings = f"{layer_range(under_vias)} (via landings)" if under_vias else "none"
        mask_rows.append([f"``{name}``", layer_range(wired), layer_range(cuts), landings, layer_range(supply)])
    lines += paragraph(
        "A metal-only change redraws the signal wiring of the level that it changes: the metals that carry its "
        "signal wires, the cuts of its signal vias, and a metal that signal vias only land on (M1 on the cell pins). "
        "Cells, fill and every supply shape stay as released. The layers are read from the signal nets of each "
        "final layout.")
    lines += table(["Level", "Signal wires", "Signal vias", "Touched under vias alone", "Supply wiring"],
                        mask_rows, [16, 20, 20, 22, 22])

    replace_section(args.doc, args.section, lines)
    print(f"floorplan note: {banks} banks, {len(chain_rows)} chains, {len(groups)} top spare groups into {args.doc}, "
          f"section {args.section}")


if __name__ == "__main__":
    main()
