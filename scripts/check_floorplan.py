#!/usr/bin/env python3

import argparse
from pathlib import Path
import math
import re
import sys

from flow_settings import read_settings
from package_sizes import Package, parse_defines

TOP_SETTINGS = ["BANK_MASTER", "BANK_HALO", "DIE_WIDTH", "DIE_HEIGHT", "OUTLINE_UTILIZATION",
                "OUTLINE_UTILIZATION_TOLERANCE", "OUTLINE_ASPECT", "EDGE_MARGIN", "MAX_ROUTING_LAYER"]

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
DEF_ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


class Failures:
    def __init__(self):
        self.count = 0

    def result(self, name, passed, detail, listed=False):
        print(f"{('OPEN' if listed else 'PASS') if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.count += 1


def read_lef(path, sizes, classes, pin_layers=None, obstruction_layers=None):
    macro = None
    section = None
    pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            section = None
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "CLASS" and section is None:
            classes[macro] = " ".join(words[1:])
        elif macro and words[0] == "PIN":
            section, pin = "pin", words[1]
        elif macro and words[0] == "OBS":
            section = "obs"
        elif macro and words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
            section = None
        elif macro and words[0] == "LAYER" and section == "pin" and pin_layers is not None:
            pin_layers.setdefault(macro, {}).setdefault(pin, set()).add(words[1])
        elif macro and words[0] == "LAYER" and section == "obs" and obstruction_layers is not None:
            obstruction_layers.setdefault(macro, set()).add(words[1])


def statements(text):
    # END lines of sections carry no semicolon
    text = re.sub(r"^(\s*END\s+\w+)\s*$", r"\1 ;", text, flags=re.M)
    statement = []
    for word in text.split():
        if word == ";":
            yield statement
            statement = []
        elif word.endswith(";"):
            statement.append(word[:-1])
            yield statement
            statement = []
        else:
            statement.append(word)


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": {}, "wire_layers": {}}
    section = None
    for words in statements(open(path).read()):
        if not words:
            continue
        head = words[0]
        if head == "UNITS":
            design["dbu"] = float(words[-1])
        elif head == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif head == "ROW":
            design["rows"].append((words[1], words[2], float(words[3]), float(words[4]), words[5], words))
        elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = head
        elif head == "END":
            section = None
        elif head == "-" and section == "COMPONENTS":
            name, master = words[1].replace("\\", ""), words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (word, float(words[index + 2]), float(words[index + 3]), words[index + 5])
            design["components"][name] = (master, place)
        elif head == "-" and section == "PINS":
            name = words[1].replace("\\", "")
            pin = {"layers": set()}
            for index, word in enumerate(words):
                if word == "LAYER":
                    pin["layers"].add(words[index + 1])
                    numbers = [float(w) for w in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", w)]
                    pin["rect"] = numbers[:4]
                elif word == "DIRECTION":
                    pin["direction"] = words[index + 1]
                elif word in ("PLACED", "FIXED"):
                    pin["location"] = (float(words[index + 2]), float(words[index + 3]))
                    pin["orient"] = words[index + 5]
                elif word == "NET":
                    pin["net"] = words[index + 1].replace("\\", "")
            design["pins"][name] = pin
        elif head == "-" and section == "NETS":
            name = words[1].replace("\\", "")
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
                index += 4
            design["nets"][name] = connections
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words) and words[i + 1] in LAYERS:
                    design["wire_layers"].setdefault(words[i + 1], set()).add(name)
        elif head == "-" and section == "SPECIALNETS":
            name = words[1]
            for i, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and i + 1 < len(words) and words[i + 1] in LAYERS:
                    design["special_layers"].setdefault(words[i + 1], set()).add(name)
    return design


def bank_index(name):
    match = re.search(r"\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def bus_bits(pins, base):
    bits = {}
    for name in pins:
        match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", name)
        if match:
            bits[int(match.group(1))] = name
    return [bits[i] for i in sorted(bits)]


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan checks of the placed top level")
    parser.add_argument("--config", required=True, help="layout settings of the top level")
    parser.add_argument("--bank-config", required=True, help="layout settings of the bank")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the top level")
    parser.add_argument("--bank-def", required=True, help="placed DEF of the bank")
    parser.add_argument("--lef", required=True, help="abstract of the bank")
    parser.add_argument("--cell-lef", action="append", default=[], help="standard cell LEF")
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a memory inside the bank")
    parser.add_argument("--pending", default=str(Path(__file__).resolve().parent.parent / "signoff" / "pending"),
                        help="list of open items; a reset register named there as floorplan_reset_NAME stands open")
    parser.add_argument("--package", default=str(Path(__file__).resolve().parent.parent / "rtl" / "dbc_pkg.sv"),
                        help="the RTL package, whose bank and chain counts the layout must have")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE", help="a define of the level's RTL")
    arguments = parser.parse_args()
    failures = Failures()
    listed = set()
    if Path(arguments.pending).exists():
        listed = {line.split()[0] for line in Path(arguments.pending).read_text().splitlines() if line.strip()}

    try:
        top = read_settings(arguments.config, TOP_SETTINGS)
        bank_settings = read_settings(arguments.bank_config, ["MAX_ROUTING_LAYER", "BANK_SUPPLY_PIN_LAYER"])
        sizes, classes, pin_layers, obstruction_layers = {}, {}, {}, {}
        for lef in arguments.cell_lef + arguments.macro_lef:
            read_lef(lef, sizes, classes)
        read_lef(arguments.lef, sizes, classes, pin_layers, obstruction_layers)
        design = read_def(arguments.def_file)
        bank_design = read_def(arguments.bank_def)
        bank_master = top["BANK_MASTER"]
        halo = float(top["BANK_HALO"])
        width, height = float(top["DIE_WIDTH"]), float(top["DIE_HEIGHT"])
        target = float(top["OUTLINE_UTILIZATION"])
        tolerance = float(top["OUTLINE_UTILIZATION_TOLERANCE"])
        aspect = float(top["OUTLINE_ASPECT"])
        margin = float(top["EDGE_MARGIN"])
        package = Package(arguments.package, parse_defines(arguments.define))
        planned_banks = package.value("NUM_BANKS")
        planned_chains = package.value("SCAN_CHAINS")
    except (OSError, KeyError, ValueError, IndexError) as error:
        failures.result("inputs", False, f"cannot read the inputs ({error})")
        return 1

    dbu = design.get("dbu", 1000.0)
    x0, y0, x1, y1 = [value / dbu for value in design["die"]]
    components = design["components"]
    pins = design["pins"]

    # outline and utilization over both levels
    failures.result("outline", abs((x1 - x0) - width) < 0.001 and abs((y1 - y0) - height) < 0.001,
                    f"die {x1 - x0:.3f} x {y1 - y0:.3f} um, settings {width} x {height} um")
    failures.result("aspect", abs(height / width - aspect) <= 0.02 * aspect,
                    f"north-south over west-east {height / width:.3f}, planned {aspect}")

    def content_area(components_of, skip_blocks):
        area, missing = 0.0, set()
        for master, place in components_of.values():
            if skip_blocks and master == bank_master:
                continue
            if master.startswith(("FILLER", "DECAP")):
                continue
            if master not in sizes:
                missing.add(master)
                continue
            area += sizes[master][0] * sizes[master][1]
        return area, missing

    top_area, missing = content_area(components, True)
    bank_area, bank_missing = content_area(bank_design["components"], False)
    banks = {name: place for name, (master, place) in components.items() if master == bank_master}
    if missing or bank_missing:
        failures.result("utilization", False, f"no LEF size for {sorted(missing | bank_missing)[:5]}")
    else:
        utilization = 100.0 * (top_area + len(banks) * bank_area) / ((x1 - x0) * (y1 - y0))
        failures.result("utilization", abs(utilization - target) <= tolerance,
                        f"{utilization:.1f}% of the die (top cells {top_area:.0f} um2, {len(banks)} banks of "
                        f"{bank_area:.0f} um2 of cells and memories), planned {target:.0f} +- {tolerance:.0f}%")

    # banks: rows, order and orientation
    bank_width, bank_height = sizes.get(bank_master, (0.0, 0.0))
    count = len(banks)
    row_banks = count // 2
    boxes = {}
    placement_ok = count > 0 and count % 2 == 0 and bank_width > 0
    orientation_misses = []
    for name, place in banks.items():
        index = bank_index(name)
        if place is None or index is None:
            placement_ok = False
            continue
        status, x, y, orient = place
        turned = orient in ("E", "W", "FE", "FW")
        w, h = (bank_height, bank_width) if turned else (bank_width, bank_height)
        boxes[index] = (x / dbu, y / dbu, x / dbu + w, y / dbu + h, orient, name)
        wanted = "N" if index < row_banks else "FS"
        if orient != wanted:
            orientation_misses.append(f"bank {index} {DEF_ORIENT.get(orient, orient)}")
    failures.result("macro orientation", placement_ok and not orientation_misses,
                    f"{count} banks, north row R0 and south row MX" + (
                        "" if not orientation_misses else f"; wrong: {', '.join(orientation_misses)}"))
    order_ok = placement_ok and sorted(boxes) == list(range(count))
    if order_ok:
        north = [boxes[i] for i in range(row_banks)]
        south = [boxes[i] for i in range(row_banks, count)]
        order_ok = (all(a[0] < b[0] for a, b in zip(north, north[1:])) and
                    all(a[0] < b[0] for a, b in zip(south, south[1:])) and
                    min(b[1] for b in north) >= max(b[3] for b in south) and
                    all(abs(b[1] - north[0][1]) < 0.001 for b in north) and
                    all(abs(b[1] - south[0][1]) < 0.001 for b in south))
    failures.result("bank rows", order_ok and count == planned_banks,
                    f"banks 0 to {row_banks - 1} west to east in the north row, {row_banks} to {count - 1} in the south row, "
                    f"{count} placed and {planned_banks} in the RTL")

    # keep-outs: no rows and no cells within the halo of a bank, banks apart and inside the die
    overlaps = []
    for i, a in boxes.items():
        if a[0] < x0 - 1e-6 or a[1] < y0 - 1e-6 or a[2] > x1 + 1e-6 or a[3] > y1 + 1e-6:
            overlaps.append(f"bank {i} outside the die")
        for j, b in boxes.items():
            if i < j and a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append(f"banks {i} and {j} overlap")
    keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]

    def in_keep_out(left, low, right, high):
        return any(left < k[2] - 1e-6 and k[0] < right - 1e-6 and low < k[3] - 1e-6 and k[1] < high - 1e-6
                   for k in keep_outs)

    row_hits = 0
    for name, site, x, y, orient, words in design["rows"]:
        count_x = int(words[words.index("DO") + 1]) if "DO" in words else 1
        step_x = float(words[words.index("STEP") + 1]) if "STEP" in words else 0.0
        site_size = sizes.get(site) or (0.054, 0.27)
        if in_keep_out(x / dbu, y / dbu, (x + count_x * step_x) / dbu if step_x else x / dbu + site_size[0] * count_x,
                       y / dbu + site_size[1]):
            row_hits += 1
    cell_hits = []
    for name, (master, place) in components.items():
        if master == bank_master or place is None or master not in sizes:
            continue
        x, y = place[1] / dbu, place[2] / dbu
        if in_keep_out(x, y, x + sizes[master][0], y + sizes[master][1]):
            cell_hits.append(name)
    failures.result("keep-outs", not overlaps and row_hits == 0 and not cell_hits,
                    f"halo {halo} um around each bank: {row_hits} rows and {len(cell_hits)} cells inside"
                    + (f" (such as {cell_hits[0]})" if cell_hits else "") + ("; " + "; ".join(overlaps) if overlaps else ""))

    # reset stages in their regions
    reset_plan = {"stage_a_n": "south strip", "stage_b_n": "spine", "north_q": "north strip", "spine_q": "spine",
                  "south_q": "spine", "init_done_q": "spine"}
    regions = []
    if order_ok:
        south_low, south_high = south[0][1], south[0][3]
        north_low, north_high = north[0][1], north[0][3]
        regions = [("south strip", y0 + margin, south_low), ("south bank row", south_low, south_high),
                   ("spine", south_high, north_low), ("north bank row", north_low, north_high),
                   ("north strip", north_high, y1 - margin)]

    def region_of(left, low, right, high):
        if left < x0 + margin - 1e-6 or right > x1 - margin + 1e-6:
            return "outside the core"
        for name, bottom, top_edge in regions:
            if low >= bottom - 1e-6 and high <= top_edge + 1e-6:
                return name
        return "across a region edge"

    reset_found = {}
    reset_misses = []
    reset_open = []
    for name, (master, place) in components.items():
        match = re.match(r"u_reset_pipe\.(\w+?)\$", name)
        if not match or not master.startswith(("SDFH", "DFF")):
            continue
        register = match.group(1)
        if register not in reset_plan:
            reset_misses.append(f"{name} is not in the plan")
            continue
        if place is None or master not in sizes:
            reset_misses.append(f"{name} has no place or size")
            continue
        left, low = place[1] / dbu, place[2] / dbu
        region = region_of(left, low, left + sizes[master][0], low + sizes[master][1])
        reset_found[register] = region
        if region != reset_plan[register]:
            text = f"{name} at ({left:.3f}, {low:.3f}) um is in the {region}, planned in the {reset_plan[register]}"
            key = f"floorplan_reset_{register}"
            if key in listed:
                reset_open.append(f"{text} (open, listed in pending as {key})")
            else:
                reset_misses.append(text)
    reset_misses += [f"u_reset_pipe.{register} not found" for register in reset_plan if register not in reset_found]
    failures.result("reset stages", bool(regions) and not reset_misses,
                    "stage A in the south strip, the north copy of stage C in the north strip, stage B, the other "
                    "copies of stage C and the init register in the spine"
                    + ("" if regions else "; regions unknown, since the bank rows are not as planned")
                    + ("; " + "; ".join(reset_misses) if reset_misses else "")
                    + ("; " + "; ".join(reset_open) if reset_open else ""), listed=bool(reset_open))

    # pins: edges and order
    tolerance_edge = 0.5

    def edge_of(name):
        pin = pins.get(name)
        if pin is None or "location" not in pin:
            return None, None
        x, y = pin["location"][0] / dbu, pin["location"][1] / dbu
        distances = {"north": abs(y1 - y), "south": abs(y - y0), "west": abs(x - x0), "east": abs(x1 - x)}
        edge = min(distances, key=distances.get)
        return (edge if distances[edge] <= tolerance_edge else "inside"), (x, y)

    plan = []
    north_groups = []
    for port in range(4):
        group = [f"ing_valid[{port}]", f"ing_ready[{port}]"]
        group += [f"ing_data[{128 * port + i}]" for i in range(128)]
        group += [f"vrd_valid[{port}]"] + [f"vrd_data[{16 * port + i}]" for i in range(16)]
        north_groups.append(group)
        plan += [(name, "north") for name in group]
    for base in ("egr_data", "reg_addr", "reg_wdata", "reg_rdata", "scan_in", "scan_out"):
        plan += [(name, "south") for name in bus_bits(pins, base)]
    plan += [(name, "south") for name in ("egr_valid", "egr_ready", "reg_req", "reg_write", "reg_ack", "clk", "rst_n", "scan_en")]
    plan += [(name, "west") for name in ["rx_in_valid"] + bus_bits(pins, "rx_in_data")]
    plan += [(name, "east") for name in ["rx_out_valid"] + bus_bits(pins, "rx_out_data")]
    planned = {name for name, edge in plan}
    side_misses = [f"{name} on {edge_of(name)[0]}" for name, edge in plan if edge_of(name)[0] != edge]
    unplanned = sorted(set(pins) - planned - {"VDD", "VSS"})
    failures.result("pin sides", not side_misses and not unplanned and len(bus_bits(pins, "rx_in_data")) == 576,
                    f"{len(plan)} ports on their planned edges" + (f"; {len(side_misses)} off, such as {side_misses[0]}" if side_misses else "")
                    + (f"; not in the plan: {unplanned[:4]}" if unplanned else ""))

    north_ok = True
    previous_east = -1.0
    for group in north_groups:
        xs = [edge_of(name)[1][0] if edge_of(name)[1] else math.nan for name in group]
        if any(math.isnan(x) for x in xs) or any(b <= a for a, b in zip(xs, xs[1:])) or xs[0] <= previous_east:
            north_ok = False
            break
        previous_east = xs[-1]
    failures.result("north pin order", north_ok,
                    "ingress port p with verdict port p, in bit order, port 0 at the west end")

    receive_ok, receive_detail = True, ""
    west = ["rx_in_valid"] + bus_bits(pins, "rx_in_data")
    east = ["rx_out_valid"] + bus_bits(pins, "rx_out_data")
    if len(west) != len(east) or len(west) < 2:
        receive_ok, receive_detail = False, "receive bus ports missing"
    else:
        heights_west = [edge_of(name)[1][1] for name in west]
        heights_east = [edge_of(name)[1][1] for name in east]
        unequal = [i for i, (a, b) in enumerate(zip(heights_west, heights_east)) if abs(a - b) > 0.001]
        ordered = all(b > a for a, b in zip(heights_west, heights_west[1:]))
        receive_ok = not unequal and ordered
        receive_detail = f"{len(unequal)} bits at unequal heights" + ("" if ordered else ", bit order broken on the west edge")
    failures.result("receive bus heights", receive_ok, f"bit i enters west and leaves east at one height: {receive_detail}")

    # scan chains through the top's flip-flops
    loads = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            loads.setdefault(net, []).append((component, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
    port_net = {name: pin.get("net", name) for name, pin in pins.items()}

    def master_of(component):
        return components.get(component, (None,))[0] or ""

    def follow(net, seen):
        found = []
        for component, pin in loads.get(net, []):
            master = master_of(component)
            if component == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("port", pin))
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", component))
            elif master == bank_master and pin == "scan_in":
                found.append(("bank", component))
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A" and component not in seen:
                seen.add(component)
                output = pin_net.get((component, "Y"))
                if output:
                    found += follow(output, seen)
        return found

    top_flops = {name for name, (master, place) in components.items() if master.startswith("SDFH")}
    chained = {}
    chain_notes = []
    top_chains = []
    for port in bus_bits(pins, "scan_in"):
        chain = int(re.search(r"\d+", port).group())
        step = follow(port_net.get(port, port), set())
        if len(step) == 1 and step[0][0] == "bank":
            if bank_index(step[0][1]) != chain:
                chain_notes.append(f"chain {chain} enters bank {bank_index(step[0][1])}")
            continue
        top_chains.append(chain)
        length = 0
        while True:
            if len(step) != 1:
                chain_notes.append(f"chain {chain} forks or stops after {length} flip-flops")
                break
            kind, what = step[0]
            if kind == "port":
                if what != f"scan_out[{chain}]":
                    chain_notes.append(f"chain {chain} ends at {what}")
                break
            if kind != "flop" or what in chained:
                chain_notes.append(f"chain {chain} meets {what} twice or a bank")
                break
            chained[what] = chain
            length += 1
            step = follow(pin_net.get((what, "QN"), ""), set())
    for name, place in banks.items():
        index = bank_index(name)
        if [kind_what for kind_what in follow(pin_net.get((name, "scan_out"), ""), set())] != [("port", f"scan_out[{index}]")]:
            chain_notes.append(f"bank {index} does not end at scan_out[{index}]")

    # one chain a bank, then the top's chains, as many as the RTL has scan ports
    scan_ports = len(bus_bits(pins, "scan_in"))
    if scan_ports != planned_chains or top_chains != list(range(planned_banks, planned_chains)):
        chain_notes.append(f"{scan_ports} scan_in ports and top chains {top_chains[:1] + top_chains[-1:]}, where the RTL has "
                           f"{planned_chains} chains, {planned_banks} to {planned_chains - 1} at the top")

    # spare registers hold no state: clock on a tie cell's net, output unconnected
    def tied_low(net):
        return any(master_of(component).startswith("TIELO") and pin == "L" for component, pin in design["nets"].get(net, []))

    spare_flops = {name for name in top_flops - set(chained) if name.startswith("spare_")
                   and tied_low(pin_net.get((name, "CLK"))) and (name, "QN") not in pin_net}
    unchained = len(top_flops) - len(chained) - len(spare_flops)
    failures.result("scan chains", bool(top_chains) and not chain_notes and unchained == 0,
                    f"top chains {top_chains[0] if top_chains else '-'} to {top_chains[-1] if top_chains else '-'} "
                    f"hold {len(chained)} of {len(top_flops)} scan flip-flops, {len(spare_flops)} spare registers set aside"
                    + (f"; {unchained} more flip-flops in no chain" if unchained else "")
                    + (f"; {chain_notes[0]}" if chain_notes else ""))

    # routing layers from the settings, the abstract and the placed DEF
    def layer_number(name):
        return LAYERS.index(name) + 1 if name in LAYERS else 99

    top_max = top.get("MAX_ROUTING_LAYER", "?")
    bank_max = bank_settings.get("MAX_ROUTING_LAYER", "?")
    bank_layers = set().union(*pin_layers.get(bank_master, {}).values()) | obstruction_layers.get(bank_master, set())
    bank_signal_layers = {layer for pin, layers in pin_layers.get(bank_master, {}).items() for layer in layers
                          if pin not in ("VDD", "VSS")}
    # a bank whose supply pins are its M6 straps occupies M6 with them alone
    bank_supply = bank_settings.get("BANK_SUPPLY_PIN_LAYER", "M5")
    pin_layer_misses = [name for name, pin in pins.items() if name not in ("VDD", "VSS")
                        and any(layer_number(layer) > layer_number(top_max) for layer in pin["layers"])]
    wire_misses = [layer for layer in design["wire_layers"] if layer_number(layer) > layer_number(top_max)]
    power_layers = {layer for layer in ("M8", "M9") if layer in design["special_layers"]}
    power_nets_ok = all(nets <= {"VDD", "VSS"} for layer, nets in design["special_layers"].items() if layer in ("M8", "M9"))
    layers_ok = (top_max == "M7" and bank_max == "M5" and
                 all(layer_number(layer) <= 5 for layer in bank_signal_layers) and
                 all(layer_number(layer) <= layer_number(bank_supply) for layer in bank_layers if layer in LAYERS) and
                 not pin_layer_misses and not wire_misses and power_nets_ok and power_layers == {"M8", "M9"})
    failures.result("routing layers", layers_ok,
                    f"bank signals to {bank_max} (abstract uses {sorted(l for l in bank_layers if l in LAYERS)}), "
                    f"top signals to {top_max}, M8 and M9 for the supply only (grid on {sorted(power_layers)})"
                    + (f"; pins above: {pin_layer_misses[:3]}" if pin_layer_misses else "")
                    + (f"; wires on {wire_misses}" if wire_misses else ""))

    print(f"{'FAILED' if failures.count else 'PASSED'}: {failures.count} of the floorplan checks failed")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
