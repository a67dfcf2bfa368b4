#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

COVER_GROUP = re.compile(r"^cover_\d+$")
PLACEMENTS = ("PLACED", "FIXED", "FIRM", "COVER")
TOP_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "HISTORY", "TECHNOLOGY", "NAMESCASESENSITIVE")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "PROPERTYDEFINITIONS", "COMPONENTMASKSHIFT")


class ReadError(Exception):
    pass


def group_plan(cells, tie_low, tie_high):
    """kind: (cell, count) from the flow's list of kind, cell and count"""
    words = cells.split()
    if not words or len(words) % 3:
        raise ReadError(f"cannot read the spare cells '{cells}' as kind, cell and count")
    plan = {}
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if not count.isdigit() or kind in plan:
            raise ReadError(f"cannot read spare kind {kind} {master} {count}")
        plan[kind] = (master, int(count))
    plan["tielo"] = (tie_low, 1)
    plan["tiehi"] = (tie_high, 1)
    return plan


def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        char = text[index]
        if char.isspace() or text.startswith("\\\n", index):
            index += 1 if char.isspace() else 2
            continue
        if char == "{":
            depth, end = 1, index + 1
            while end < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            if depth:
                raise ReadError("unbalanced braces")
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def named_groups(path):
    """name: (cell patterns, box) of the flow's spare_anchors list; patterns that the flow builds, given as a
    variable, are None"""
    text = open(path).read()
    match = re.search(r"^set spare_anchors\s+", text, re.M)
    if not match:
        raise ReadError(f"{path}: no spare_anchors list")
    opening = text[match.end()]
    closing = {"{": "}", "[": "]"}.get(opening)
    if closing is None:
        raise ReadError(f"{path}: cannot read the spare_anchors list")
    depth, end = 0, match.end()
    for end in range(match.end(), len(text)):
        depth += {opening: 1, closing: -1}.get(text[end], 0)
        if depth == 0:
            break
    if depth:
        raise ReadError(f"{path}: spare_anchors list without an end")
    words = tcl_words(text[match.end() + 1:end])
    if opening == "[":
        if not words or words[0] != "list":
            raise ReadError(f"{path}: cannot read the spare_anchors list")
        words = words[1:]
    names = words[0::3]
    if not names or len(words) % 3 or not all(re.fullmatch(r"\w+", name) for name in names):
        raise ReadError(f"{path}: the spare_anchors list is not name, patterns and box for each group")
    return {name: (None if patterns.startswith("$") else patterns.split(), box.strip())
            for name, patterns, box in zip(names, words[1::3], words[2::3])}


def read_lef(path, cells):
    macro = None
    pin = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"class": "", "size": None, "pins": {}}
            cells[words[1]] = macro
            pin = None
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] in cells and cells[words[1]] is macro:
            macro = None
        elif words[0] == "CLASS" and pin is None and not macro["class"]:
            macro["class"] = " ".join(words[1:])
        elif words[0] == "SIZE" and pin is None:
            try:
                macro["size"] = (float(words[1]), float(words[3]))
            except (IndexError, ValueError):
                raise ReadError(f"{path}:{number}: cannot read the size: {line.strip()}")
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL"}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
            pin = None


def signal_pins(master, cell):
    inputs, outputs = [], []
    for name, pin in cell["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        direction = pin["direction"]
        # the kit's tie cells give their output no direction
        if direction is None and cell["class"] in ("CORE TIELOW", "CORE TIEHIGH"):
            direction = "OUTPUT"
        if direction == "INPUT":
            inputs.append(name)
        elif direction == "OUTPUT":
            outputs.append(name)
        else:
            raise ReadError(f"pin {name} of {master} has direction {direction}")
    return inputs, outputs


def statements(path):
    """(line number, words) of each statement; END lines of sections carry no semicolon"""
    words = []
    start = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not words and re.fullmatch(r"END\s+\w+", text):
                yield number, text.split()
                continue
            for word in text.split():
                if start is None:
                    start = number
                if word == ";":
                    yield start, words
                    words, start = [], None
                elif word.endswith(";"):
                    words.append(word[:-1])
                    yield start, words
                    words, start = [], None
                else:
                    words.append(word)
    if words:
        raise ReadError(f"{path}:{start}: statement without an end")


def component(path, number, words):
    if len(words) < 3:
        raise ReadError(f"{path}:{number}: cannot read component {' '.join(words)}")
    name, master = words[1].replace("\\", ""), words[2]
    place = None
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise ReadError(f"{path}:{number}: unexpected '{words[index]}' in component {name}")
        key = words[index + 1]
        if key in PLACEMENTS:
            try:
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ValueError
                place = (key, int(words[index + 3]), int(words[index + 4]), words[index + 6])
            except (IndexError, ValueError):
                raise ReadError(f"{path}:{number}: cannot read the place of {name}")
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER"):
            index += 3
        elif key == "HALO":
            index += 7 if words[index + 2] == "SOFT" else 6
        elif key == "ROUTEHALO":
            index += 5
        elif key == "PROPERTY":
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise ReadError(f"{path}:{number}: unknown field + {key} in component {name}")
    return name, master, place


def net(path, number, words):
    if len(words) < 2:
        raise ReadError(f"{path}:{number}: cannot read net {' '.join(words)}")
    name = words[1].replace("\\", "")
    connections = []
    index = 2
    if name == "MUSTJOIN":
        raise ReadError(f"{path}:{number}: MUSTJOIN nets are not read")
    while index < len(words) and words[index] == "(":
        close = index + 3
        if close + 1 < len(words) and words[close] == "+" and words[close + 1] == "SYNTHESIZED":
            close += 2
        if close >= len(words) or words[close] != ")":
            raise ReadError(f"{path}:{number}: cannot read a connection of net {name}")
        connections.append((words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")))
        index = close + 1
    if index < len(words) and words[index] != "+":
        raise ReadError(f"{path}:{number}: unexpected '{words[index]}' after the connections of net {name}")
    return name, connections


def read_def(path):
    design = {"components": {}, "nets": {}, "dbu": None, "die": None, "faults": []}
    section = None
    declared = {}
    counted = {}
    ended = False
    for number, words in statements(path):
        if not words:
            continue
        head = words[0]
        if ended:
            raise ReadError(f"{path}:{number}: text after END DESIGN")
        if section is not None:
            if head == "END":
                if len(words) != 2 or words[1] != section:
                    raise ReadError(f"{path}:{number}: {' '.join(words)} inside {section}")
                if section in declared and declared[section] != counted[section]:
                    design["faults"].append(f"{section} declares {declared[section]} and holds {counted[section]}")
                section = None
            elif section == "PROPERTYDEFINITIONS":
                continue
            elif head != "-":
                raise ReadError(f"{path}:{number}: cannot read '{' '.join(words[:4])}' in {section}")
            else:
                counted[section] += 1
                if section == "COMPONENTS":
                    name, master, place = component(path, number, words)
                    design["components"][name] = (master, place)
                elif section == "NETS":
                    name, connections = net(path, number, words)
                    design["nets"][name] = connections
            continue
        if head in SECTIONS:
            if head in counted:
                raise ReadError(f"{path}:{number}: a second {head} section")
            section = head
            counted[head] = 0
            if head != "PROPERTYDEFINITIONS":
                if len(words) != 2 or not words[1].isdigit():
                    raise ReadError(f"{path}:{number}: cannot read {' '.join(words)}")
                declared[head] = int(words[1])
        elif head == "UNITS":
            design["dbu"] = float(words[-1])
        elif head == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif head == "END" and words[1:] == ["DESIGN"]:
            ended = True
        elif head not in TOP_STATEMENTS:
            raise ReadError(f"{path}:{number}: cannot read '{' '.join(words[:4])}'")
    missing = [name for name in ("COMPONENTS", "NETS") if name not in counted]
    if section is not None:
        missing.append(f"END {section}")
    if not ended:
        missing.append("END DESIGN")
    if design["dbu"] is None:
        missing.append("UNITS")
    if missing:
        raise ReadError(f"{path}: no {', '.join(missing)}")
    strays = {component for connections in design["nets"].values() for component, pin in connections
              if component not in design["components"] and component not in ("PIN", "*")}
    if strays:
        design["faults"].append(f"nets connect {len(strays)} cells that COMPONENTS lacks, such as {some(strays)}")
    return design


class Report:
    def __init__(self, level, listed=()):
        self.level = level
        self.listed = set(listed)
        self.failed = 0
        self.open = 0
        self.table = {}

    # a miss that the open-items list names under spares_LEVEL_ITEM stands as open
    def result(self, stage, name, passed, detail):
        key = f"spares_{self.level}_{name}"
        verdict = "PASS" if passed else "OPEN" if key in self.listed else "FAIL"
        listed = f" (listed in pending as {key})" if verdict == "OPEN" else ""
        print(f"{verdict} {self.level} {stage + ' ' if stage else ''}{name}: {detail}{listed}")
        self.table.setdefault(name, {})[stage or "both"] = verdict
        if verdict == "FAIL":
            self.failed += 1
        elif verdict == "OPEN":
            self.open += 1

    def summary(self):
        print(f"{self.level:<14} {'placed':>7} {'final':>7} {'both':>7}")
        for name, stages in self.table.items():
            print(f"{name:<14} " + " ".join(f"{stages.get(stage, '-'):>7}" for stage in ("placed", "final", "both")))


def some(items, count=3):
    items = sorted(items)
    text = ", ".join(items[:count])
    return text + (f" and {len(items) - count} more" if len(items) > count else "")


def outline(cells, master, place, dbu):
    width, height = cells[master]["size"]
    if place[3] in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, low = place[1] / dbu, place[2] / dbu
    return left, low, left + width, low + height


def check_design(stage, design, cells, plan, named, distance, report, taken=None):
    dbu = design["dbu"]
    components = design["components"]
    report.result(stage, "sections", not design["faults"],
                  f"{len(components)} components and {len(design['nets'])} nets read"
                  + (f"; {'; '.join(design['faults'])}" if design["faults"] else ""))
    unknown = sorted({master for master, place in components.values() if master not in cells or not cells[master]["size"]})
    if unknown:
        raise ReadError(f"{stage}: no LEF size for {some(unknown)}")

    # spares by group and kind
    spare_name = re.compile(r"^spare_(.+)_(" + "|".join(plan) + r")(?:_(\d+))?$")
    groups = {}
    misnamed = []
    for name, (master, place) in components.items():
        if not name.startswith("spare_"):
            continue
        match = spare_name.match(name)
        if not match:
            misnamed.append(name)
            continue
        group, kind, index = match.groups()
        groups.setdefault(group, {}).setdefault(kind, []).append((name, master, place, index))
    strays = sorted(group for group in groups if group not in named and not COVER_GROUP.match(group))
    absent = [group for group in named if group not in groups]
    report.result(stage, "groups", not absent and not strays and not misnamed,
                  f"{len(groups)} groups, {len(named)} named ({' '.join(named)}) and "
                  f"{sum(1 for group in groups if COVER_GROUP.match(group))} cover groups"
                  + (f"; no group {' '.join(absent)}" if absent else "")
                  + (f"; groups of no region: {some(strays)}" if strays else "")
                  + (f"; spare_ cells of no kind: {some(misnamed)}" if misnamed else ""))

    kind_misses = []
    unplaced = []
    for group, kinds in groups.items():
        for kind, (planned, count) in plan.items():
            members = kinds.get(kind, [])
            wanted = [None] if kind in ("tielo", "tiehi") else [str(i) for i in range(count)]
            indices = sorted(index or "" for name, master, place, index in members)
            if len(members) != count or indices != sorted(index or "" for index in wanted):
                kind_misses.append(f"{group} has {len(members)} {kind} of {count} "
                                   f"({' '.join(name for name, *rest in members) or 'none'})")
            kind_misses += [f"{name} is {master}, planned {planned}"
                            for name, master, place, index in members if master != planned]
            unplaced += [name for name, master, place, index in members if place is None]
    not_lvt = sorted({master for kinds in groups.values() for members in kinds.values()
                      for name, master, place, index in members if not master.endswith("_ASAP7_75t_L")})
    report.result(stage, "composition", bool(groups) and not kind_misses and not unplaced and not not_lvt,
                  f"each group {sum(count for master, count in plan.values())} LVT cells ("
                  + ", ".join(f"{count} {kind}" for kind, (master, count) in plan.items()) + ")"
                  + (f"; not LVT: {some(not_lvt)}" if not_lvt else "")
                  + (f"; {'; '.join(kind_misses[:4])}" + (f" and {len(kind_misses) - 4} more" if len(kind_misses) > 4 else "")
                     if kind_misses else "")
                  + (f"; unplaced: {some(unplaced)}" if unplaced else ""))

    # group centres: the centre of the bounding box of the group's cell outlines
    centres = {}
    spans = {}
    for group, kinds in groups.items():
        boxes = [outline(cells, master, place, dbu)
                 for members in kinds.values() for name, master, place, index in members if place]
        if not boxes:
            continue
        centre = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                  (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        centres[group] = centre
        spans[group] = max(abs((b[0] + b[2]) / 2 - centre[0]) + abs((b[1] + b[3]) / 2 - centre[1]) for b in boxes)

    # every standard cell of the design within the distance of a group centre
    covered = {group: 0 for group in centres}
    worst = (-1.0, None, None, None)
    far = []
    checked = 0
    for name, (master, place) in components.items():
        cell_class = cells[master]["class"]
        if name.startswith("spare_") or not cell_class.startswith("CORE") or cell_class in ("CORE SPACER", "CORE WELLTAP") \
                or cell_class.startswith("ENDCAP"):
            continue
        if place is None:
            far.append((float("inf"), f"{name} unplaced"))
            continue
        box = outline(cells, master, place, dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        checked += 1
        nearest, group = min(((abs(x - cx) + abs(y - cy), group) for group, (cx, cy) in centres.items()),
                             default=(float("inf"), None))
        if group is not None:
            covered[group] += 1
        if nearest > distance:
            far.append((nearest, f"{name} {nearest:.1f} um"))
        if nearest > worst[0]:
            worst = (nearest, name, (x, y), group)
    split = [f"{group} {span:.1f} um" for group, span in spans.items() if span > distance]
    detail = (f"{checked} standard cells against {distance:g} um (Manhattan, cell centre to the centre of a group's "
              f"bounding box)")
    if worst[1] and worst[3]:
        detail += (f"; worst {worst[0]:.2f} um, {worst[1]} at ({worst[2][0]:.2f}, {worst[2][1]:.2f}) "
                   f"from {worst[3]}")
    if far:
        detail += f"; {len(far)} farther, worst {', '.join(text for distance, text in sorted(far, reverse=True)[:3])}"
    if split:
        detail += f"; group cells farther than {distance:g} um from their own centre: {some(split)}"
    report.result(stage, "spacing", not far and not split and checked > 0 and bool(centres), detail)

    # each named group at its unit: within the distance of the median of the unit's cells where the flow takes the
    # whole core, and of the unit's nearest cell where it takes a box of its own
    beside = []
    away = []
    computed = []
    for group, (patterns, box) in named.items():
        if group not in centres:
            continue
        if patterns is None:
            computed.append(group)
            continue
        cx, cy = centres[group]
        points = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for name, (master, place) in components.items()
                  if place and not name.startswith("spare_") and any(fnmatch.fnmatchcase(name, p) for p in patterns)
                  for b in [outline(cells, master, place, dbu)]]
        if not points:
            away.append(f"{group}: no cell of {' '.join(patterns)}")
            continue
        if box:
            nearest = min(abs(x - cx) + abs(y - cy) for x, y in points)
            text = f"{group} {nearest:.1f} um from the nearest cell of {' '.join(patterns)}"
        else:
            xs, ys = sorted(x for x, y in points), sorted(y for x, y in points)
            nearest = abs(xs[len(xs) // 2] - cx) + abs(ys[len(ys) // 2] - cy)
            text = f"{group} {nearest:.1f} um from the median of {' '.join(patterns)}"
        (beside if nearest <= distance else away).append(text)
    report.result(stage, "units", not away and bool(beside or computed),
                  f"each named group within {distance:g} um of its unit: {', '.join(beside) or 'none'}"
                  + (f"; farther: {', '.join(away)}" if away else "")
                  + (f"; not judged, since the flow builds their cell lists: {' '.join(computed)}" if computed else ""))

    # tie-off and unconnected outputs
    pin_net = {}
    for net_name, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net_name
    tie_cell = plan["tielo"][0]
    tie_outputs = signal_pins(tie_cell, cells[tie_cell])[1] if tie_cell in cells else []
    if len(tie_outputs) != 1:
        raise ReadError(f"the tie-low cell {tie_cell} has no single output in the LEF")
    tie_pin = tie_outputs[0]
    taken_names = set(taken or ())
    tie_misses = []
    output_misses = []
    inputs_tied = 0
    inputs_moved = 0
    outputs_loaded = 0
    used = set()
    for group, kinds in groups.items():
        low_net = f"spare_{group}_lo"
        tielo = [name for name, *rest in kinds.get("tielo", [])]
        expected = set()
        live = set()
        for kind, members in kinds.items():
            for name, master, place, index in members:
                inputs, outputs = signal_pins(master, cells[master])
                (live if name in taken_names else expected).update((name, pin) for pin in inputs)
                for pin in outputs:
                    if kind == "tielo" or (name, pin) not in pin_net:
                        continue
                    if name in taken_names:
                        outputs_loaded += 1
                        used.add(name)
                    else:
                        output_misses.append(f"{name} {pin} on {pin_net[(name, pin)]}")
        if tielo:
            expected.add((tielo[0], tie_pin))
        if low_net not in design["nets"]:
            tie_misses.append(f"no net {low_net}")
            continue
        connected = set(design["nets"][low_net])
        if not tielo or (tielo[0], tie_pin) not in connected:
            tie_misses.append(f"{low_net} not driven by its group's TIELO")
        for name, pin in sorted(expected - connected):
            where = pin_net.get((name, pin))
            tie_misses.append(f"{name} {pin} " + (f"on {where}" if where else "floating"))

        # a taken spare's input may stay tied or move to the change's net, but never float
        for name, pin in sorted(live - connected):
            if (name, pin) in pin_net:
                inputs_moved += 1
                used.add(name)
            else:
                tie_misses.append(f"{name} {pin} floating, taken")
        tie_misses += [f"{name} {pin} on {low_net}" for name, pin in sorted(connected - expected - live)]
        inputs_tied += len((expected | live) & connected) - (1 if tielo else 0)
    tie_misses += [f"{net_name} belongs to no group" for net_name in design["nets"]
                   if re.fullmatch(r"spare_.+_lo", net_name) and net_name[6:-3] not in groups]
    report.result(stage, "tie-off", not tie_misses and bool(groups),
                  f"{inputs_tied} spare inputs on their own group's spare_G_lo net, each net driven by its group's "
                  f"TIELO and nothing else on it" + ("" if groups else "; no spare groups")
                  + (f"; {inputs_moved} inputs of the taken spares on the change's nets" if taken is not None else "")
                  + (f"; {'; '.join(tie_misses[:4])}" if tie_misses else "")
                  + (f" and {len(tie_misses) - 4} more" if len(tie_misses) > 4 else ""))
    report.result(stage, "outputs", not output_misses and bool(groups),
                  "every spare output unconnected (logic outputs, registers' QN, TIEHI H)"
                  + (f" but those of the taken spares, {outputs_loaded} of them on the change's nets"
                     if taken is not None else "")
                  + ("" if groups else "; no spare groups")
                  + (f"; connected: {some(output_misses)}" if output_misses else ""))

    # every spare in the change's list exists and has left its tie net
    if taken is not None:
        present = {name for kinds in groups.values() for members in kinds.values() for name, *rest in members}
        repeated = sorted({name for name in taken if taken.count(name) > 1})
        missing = [name for name in taken_names if name not in present]
        idle = [name for name in taken_names if name in present and name not in used]
        report.result(stage, "taken", bool(taken) and not repeated and not missing and not idle,
                      f"{len(taken_names)} spares taken by the change, each with an input on a net of the change "
                      f"or an output loaded" + ("" if taken else "; the list names no spare")
                      + (f"; named twice: {some(repeated)}" if repeated else "")
                      + (f"; no such spare: {some(missing)}" if missing else "")
                      + (f"; not used by the change, no input on its nets and no output connected: {some(idle)}"
                         if idle else ""))

    spares = {name: entry for name, entry in components.items() if name.startswith("spare_")}
    return groups, centres, spans, covered, spares, checked


def group_order(group):
    return bool(COVER_GROUP.match(group)), int(group[6:]) if COVER_GROUP.match(group) else 0, group


def print_table(label, groups, centres, spans, covered):
    print(f"{label}")
    print(f"  {'group':<22} {'cells':>5} {'centre x':>9} {'centre y':>9} {'span':>6} {'nearest':>8}")
    for group in sorted(groups, key=group_order):
        cells = sum(len(members) for members in groups[group].values())
        if group in centres:
            x, y = centres[group]
            print(f"  {group:<22} {cells:>5} {x:>9.2f} {y:>9.2f} {spans[group]:>6.2f} {covered[group]:>8}")
        else:
            print(f"  {group:<22} {cells:>5} {'-':>9} {'-':>9} {'-':>6} {'-':>8}")


def read_taken(path):
    names = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if words and words[0].startswith("#"):
            continue
        if len(words) > 1:
            raise ReadError(f"{path}:{number}: cannot read '{line.strip()}' as the name of one spare")
        names += words
    return names


def macro_rows(design, cells):
    """y spans of the rows of macros in um, merged where they overlap, from south to north"""
    spans = sorted(outline(cells, master, place, design["dbu"])[1::2] for master, place in design["components"].values()
                   if place and cells[master]["class"].startswith("BLOCK"))
    rows = []
    for low, high in spans:
        if rows and low < rows[-1][1]:
            rows[-1][1] = max(rows[-1][1], high)
        else:
            rows.append([low, high])
    return rows


def region_at(y, rows):
    if not rows:
        return "core"
    names = ("south", "north") if len(rows) == 2 else [f"row {number}" for number in range(1, len(rows) + 1)]
    if y < rows[0][0]:
        return "south strip"
    if y >= rows[-1][1]:
        return "north strip"
    for number, (low, high) in enumerate(rows):
        if y < high:
            if y >= low:
                return f"{names[number]} channel"
            return "spine" if len(rows) == 2 else f"below {names[number]}"


def anchor_region(box):
    if not box:
        return "core"
    if re.fullmatch(r"\$\w+", box):
        return box[1:].replace("_", " ")
    return f"box {box}"


def print_capacity(level, groups, centres, named, plan, rows, taken):
    order = sorted(groups, key=group_order)
    regions = {}
    strays = []
    for group in order:
        place = region_at(centres[group][1], rows) if group in centres else "unplaced"
        if group in named:
            regions[group] = anchor_region(named[group][1])
            if named[group][1] and place != regions[group]:
                strays.append(f"{group} in {place}")
        else:
            regions[group] = place
    taken_names = set(taken)
    kinds = [kind for kind in plan if kind != "tielo"]

    def free(members):
        return {kind: sum(1 for name, *rest in members.get(kind, []) if name not in taken_names) for kind in kinds}

    used = {group: sorted(name[len(f"spare_{group}_"):] for members in groups[group].values()
                          for name, *rest in members if name in taken_names) for group in order}
    print(f"{level} spares taken by the change: {len(taken_names)} in {sum(1 for names in used.values() if names)} groups")
    for group in order:
        if used[group]:
            print(f"  {group:<22} {regions[group]:<14} {len(used[group]):>3}  {' '.join(used[group])}")

    print(f"{level} free spares by group and kind (a named group's region is the box of its spare_anchors entry, a "
          f"cover group's is where its centre lies against the rows of macros: north and south strip beyond them, "
          f"spine between them, channel within a row)")
    print(f"  named groups whose centre lies outside the region of their anchor box by that rule: "
          f"{', '.join(strays) or 'none'}")
    header = f"{'region':<14} " + " ".join(f"{kind:>5}" for kind in kinds) + f" {'free':>5} {'taken':>5}"
    print(f"  {'group':<22} {header}")
    for group in order:
        counts = free(groups[group])
        print(f"  {group:<22} {regions[group]:<14} " + " ".join(f"{counts[kind]:>5}" for kind in kinds)
              + f" {sum(counts.values()):>5} {len(used[group]):>5}")

    print(f"{level} free spares by region and kind")
    print(f"  {'groups':>6} {header}")
    region_names = ["north strip", "north channel", "spine", "south channel", "south strip"]
    region_names += sorted(set(regions.values()) - set(region_names))
    for region in region_names + ["all"]:
        members = [group for group in order if region in (regions[group], "all")]
        if not members:
            continue
        counts = {kind: sum(free(groups[group])[kind] for group in members) for kind in kinds}
        print(f"  {len(members):>6} {region:<14} " + " ".join(f"{counts[kind]:>5}" for kind in kinds)
              + f" {sum(counts.values()):>5} {sum(len(used[group]) for group in members):>5}")


def main():
    parser = argparse.ArgumentParser(description="spare cell groups of a placed and a final level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--anchors", required=True, help="the level's spare script, whose spare_anchors list names its groups")
    parser.add_argument("--cells", required=True, help="the flow's spare cells: kind, cell and count of each")
    parser.add_argument("--tie-low", required=True, help="the group's tie-low cell")
    parser.add_argument("--tie-high", required=True, help="the group's tie-high cell")
    parser.add_argument("--distance", type=float, required=True, help="largest distance to a group centre, um")
    parser.add_argument("--share", type=float, nargs=2, required=True, metavar=("LOW", "HIGH"),
                        help="planned share of spares in the placed cells, percent")
    parser.add_argument("--taken", help="spares that a metal-only change took, one a line; their new connections "
                        "are accepted in the final layout, and the spares left are counted")
    parser.add_argument("--pending", default="signoff/pending", help="the open-items list")
    args = parser.parse_args()
    listed = []
    if Path(args.pending).exists():
        listed = [line.split()[0] for line in Path(args.pending).read_text().splitlines()
                  if line.strip() and not line.startswith("#")]
    report = Report(args.level, listed)
    try:
        named = named_groups(args.anchors)
        plan = group_plan(args.cells, args.tie_low, args.tie_high)
        cells = {}
        for path in args.lef:
            read_lef(path, cells)
        taken = None
        if args.taken:
            taken = read_taken(args.taken)
            print(f"{args.level} taken spares: {args.taken}")
        results = {}
        designs = {}
        for stage, path in (("placed", args.placed), ("final", args.final)):
            print(f"{args.level} {stage}: {path}")
            designs[stage] = read_def(path)
            results[stage] = check_design(stage, designs[stage], cells, plan, named, args.distance,
                                          report, taken if stage == "final" else None)
    except (OSError, ReadError) as error:
        print(f"FAIL inputs: {error}")
        print(f"FAILED: {args.level}: the spare check could not run")
        return 1

    # planned places kept from placement to the final layout
    placed, final = results["placed"][4], results["final"][4]
    lost = sorted(set(placed) - set(final))
    added = sorted(set(final) - set(placed))
    moved = {name for name in placed if name in final and (placed[name][0] != final[name][0] or
             placed[name][1] and final[name][1] and placed[name][1][1:] != final[name][1][1:])}
    loose = [f"{name} {place[0] if place else 'unplaced'}" for name, (master, place) in final.items()
             if not place or place[0] not in ("FIRM", "FIXED")]
    report.result("", "places", bool(placed) and not lost and not added and not moved and not loose,
                  f"{len(placed)} spares placed, {len(final)} in the final layout with the same master, location and "
                  f"orientation, FIRM or FIXED there"
                  + (f"; lost: {some(lost)}" if lost else "") + (f"; new: {some(added)}" if added else "")
                  + (f"; changed: {some(moved)}" if moved else "") + (f"; not fixed: {some(loose)}" if loose else ""))

    # the share counts the final layout's cells, as the placed cells of each level are given elsewhere
    spares = len(final)
    total = results["final"][5] + spares
    share = 100.0 * spares / total if total else 0.0
    report.result("", "share", args.share[0] <= share <= args.share[1],
                  f"{spares} spares of {total} placed standard cells, {share:.2f}% "
                  f"(planned {args.share[0]:g} to {args.share[1]:g}%)")

    print_table(f"{args.level} groups in the final layout (centre of the cells' bounding box, um; span is the "
                f"farthest own cell centre; nearest counts the design cells nearest to it)", *results["final"][:4])
    if taken is not None:
        print_capacity(args.level, results["final"][0], results["final"][1], named, plan,
                       macro_rows(designs["final"], cells), taken)
    report.summary()
    print(f"{'FAILED' if report.failed else 'PASSED'}: {args.level}: {report.failed} of the spare checks failed"
          + (f", {report.open} open as listed" if report.open else ""))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
