#!/usr/bin/env python3
"""Liberty view of dbc_bank whose boundary is the bank's port contract, for the top's layout flow."""

import argparse
import fnmatch
import re
import sys

CORNERS = {
    "ss": {"library": "dbc_bank_slow", "temperature": 100.0, "voltage": 0.63},
    "ff": {"library": "dbc_bank_fast", "temperature": 0.0, "voltage": 0.77},
}
GROUP_FIELDS = {"ports", "latest", "earliest", "capacitance", "transition_ss", "transition_ff", "load"}
SETTINGS = {"insertion_ss", "insertion_ff", "insertion_tolerance"}


class ContractError(Exception):
    pass


def read_contract(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(\{[^{}]*\}|-?\d+(?:\.\d+)?)", text)
            if not match:
                raise ContractError(f"{path}:{number}: not understood: {text}")
            name, value = match.groups()
            if name in values:
                raise ContractError(f"{path}:{number}: {name} is set twice")
            values[name] = value[1:-1].split() if value.startswith("{") else float(value)

    groups = {}
    for name in values:
        if name.endswith("_ports"):
            groups[name[: -len("_ports")]] = {"ports": values[name]}
    for name, value in values.items():
        if name in SETTINGS or name.endswith("_ports"):
            continue
        for group in groups:
            field = name[len(group) + 1:]
            if name.startswith(group + "_") and field in GROUP_FIELDS:
                groups[group][field] = value
                break
        else:
            raise ContractError(f"{path}: {name} belongs to no group and is no setting of the contract")
    for setting in sorted(SETTINGS):
        if setting not in values:
            raise ContractError(f"{path}: {setting} is not set")
        if not isinstance(values[setting], float):
            raise ContractError(f"{path}: {setting} is not a number")
    for group, fields in groups.items():
        if not fields["ports"]:
            raise ContractError(f"{path}: group {group} has no ports")
        for field, value in fields.items():
            if field != "ports" and not isinstance(value, float):
                raise ContractError(f"{path}: {group}_{field} is not a number")
    return values, groups


def read_ports(path, module):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise ContractError(f"{path}: no module {module}")
    order = [name.strip() for name in match.group(1).split(",")]
    declared = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", match.group(2)):
        for name in names.split(","):
            declared[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    ports = []
    for name in order:
        if name not in declared:
            raise ContractError(f"{path}: port {name} of {module} has no direction")
        ports.append((name,) + declared[name])
    return ports


def read_top_sdc(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    patterns = {
        "period": r"^create_clock\s.*-period\s+(\S+)",
        "setup_uncertainty": r"^set_clock_uncertainty\s+-setup\s+(\S+)",
        "hold_uncertainty": r"^set_clock_uncertainty\s+-hold\s+(\S+)",
        "early_derate": r"^set_timing_derate\s+-early\s+-cell_delay\s+(\S+)\s*$",
        "late_derate": r"^set_timing_derate\s+-late\s+-cell_delay\s+(\S+)\s*$",
    }
    for name, pattern in patterns.items():
        values = re.findall(pattern, text, re.M)
        if len(values) != 1:
            raise ContractError(f"{path}: expected one line for {name}, found {len(values)}")
        found[name] = float(values[0])
    return found


def claim(ports, groups):
    owner = {}
    for name, direction, msb, lsb in ports:
        claimed = [group for group, fields in groups.items()
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in fields["ports"])]
        if len(claimed) != 1:
            what = "no group" if not claimed else "groups " + " ".join(claimed)
            raise ContractError(f"port {name} is claimed by {what}")
        owner[name] = claimed[0]
    for group, fields in groups.items():
        members = [port for port in ports if owner[port[0]] == group]
        if not members:
            raise ContractError(f"group {group} claims no port of the netlist")
        directions = {port[1] for port in members}
        if len(directions) != 1:
            raise ContractError(f"group {group} holds both inputs and outputs")
        fields["direction"] = directions.pop()
        is_clock = group == "clock"
        needed = {"capacitance"} if is_clock else {"latest", "earliest"}
        needed |= {"capacitance"} if fields["direction"] == "input" else {"transition_ss", "transition_ff", "load"}
        missing = sorted(needed - set(fields))
        extra = sorted(set(fields) - needed - {"ports", "direction"})
        if missing:
            raise ContractError(f"group {group} has no value for {' '.join(missing)}")
        if extra:
            raise ContractError(f"group {group} sets {' '.join(extra)}, which its direction does not use")
    return owner


def scalar(kind, value):
    return f"{kind}(scalar) {{ values(\"{value:.3f}\"); }}"


def write_view(out, corner, values, groups, ports, owner, sdc):
    period = sdc["period"]
    setup_uncertainty = sdc["setup_uncertainty"]
    hold_uncertainty = sdc["hold_uncertainty"]
    insertion = values[f"insertion_{corner}"]
    tolerance = values["insertion_tolerance"]
    early_insertion = insertion - tolerance
    late_insertion = insertion + tolerance
    settings = CORNERS[corner]

    lines = [
        f"/* written by scripts/contract_view.py from the bank's port contract, corner {corner} */",
        f"library ({settings['library']}) {{",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";",
        "  capacitive_load_unit (1,fF);",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  pulling_resistance_unit : \"1kohm\";",
        "  leakage_power_unit : 1pW;",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  nom_process : 1.0;",
        f"  nom_temperature : {settings['temperature']:.1f};",
        f"  nom_voltage : {settings['voltage']:.2f};",
        f"  voltage_map(\"VDD\", {settings['voltage']:.2f});",
        "  voltage_map(\"VSS\", 0.00);",
    ]
    for name, direction, msb, lsb in ports:
        if msb is None:
            continue
        lines += [
            f"  type (\"{name}\") {{",
            "    base_type : array;",
            "    data_type : bit;",
            f"    bit_width : {abs(msb - lsb) + 1};",
            f"    bit_from : {msb};",
            f"    bit_to : {lsb};",
            "  }",
        ]
    lines += [
        "  cell (\"dbc_bank\") {",
        "    is_macro_cell : true;",
        "    pg_pin(\"VDD\") { pg_type : primary_power; voltage_name : \"VDD\"; }",
        "    pg_pin(\"VSS\") { pg_type : primary_ground; voltage_name : \"VSS\"; }",
    ]

    for name, direction, msb, lsb in ports:
        fields = groups[owner[name]]
        body = [f"direction : {direction};"]
        if owner[name] == "clock":
            body += ["clock : true;", f"capacitance : {fields['capacitance']:.3f};"]
            for kind, value in (("min_clock_tree_path", early_insertion), ("max_clock_tree_path", late_insertion)):
                body += [
                    "timing() {",
                    f"  timing_type : {kind};",
                    "  timing_sense : positive_unate;",
                    "  " + scalar("cell_rise", value),
                    "  " + scalar("cell_fall", value),
                    "}",
                ]
        elif direction == "input":
            setup = period - setup_uncertainty - early_insertion - fields["latest"]
            hold = late_insertion + fields["earliest"] - hold_uncertainty
            body += [f"capacitance : {fields['capacitance']:.3f};"]
            for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
                body += [
                    "timing() {",
                    "  related_pin : \"clk\";",
                    f"  timing_type : {kind};",
                    "  " + scalar("rise_constraint", value),
                    "  " + scalar("fall_constraint", value),
                    "}",
                ]
        else:
            # The top derates every cell arc, this one included, so each delay is divided by its own derate.
            # The timer then takes the early arc for early arrivals and the late arc for late ones, which
            # holds while the early delay stays below the late one by more than the derates' ratio.
            late = late_insertion + period - setup_uncertainty - fields["latest"]
            early = early_insertion + hold_uncertainty - fields["earliest"]
            late_delay = late / sdc["late_derate"]
            early_delay = early / sdc["early_derate"]
            if early_delay * sdc["late_derate"] >= late or late_delay * sdc["early_derate"] <= early:
                raise ContractError(f"group {owner[name]}: early delay {early:.1f} ps and late delay "
                                    f"{late:.1f} ps are too close for two arcs")
            transition = fields[f"transition_{corner}"]
            # the transitions hold up to the load that the bank is built for, and the top buffers beyond it
            body += [f"max_capacitance : {fields['load']:.3f};"]
            for delay in (early_delay, late_delay):
                body += [
                    "timing() {",
                    "  related_pin : \"clk\";",
                    "  timing_type : rising_edge;",
                    "  " + scalar("cell_rise", delay),
                    "  " + scalar("cell_fall", delay),
                    "  " + scalar("rise_transition", transition),
                    "  " + scalar("fall_transition", transition),
                    "}",
                ]
        pins = [name] if msb is None else [f"{name}[{bit}]" for bit in
                                          (range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1))]
        if msb is not None:
            lines += [f"    bus(\"{name}\") {{", f"      bus_type : {name};", f"      direction : {direction};"]
        for pin in pins:
            lines.append(f"    pin(\"{pin}\") {{")
            lines += ["      " + line for line in body]
            lines.append("    }")
        if msb is not None:
            lines.append("    }")
    lines += ["  }", "}"]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--contract", required=True)
    parser.add_argument("--netlist", required=True, help="the bank's synthesized netlist")
    parser.add_argument("--module", default="dbc_bank")
    parser.add_argument("--top-sdc", required=True, help="the top's constraints, for period, uncertainties, derates")
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        values, groups = read_contract(args.contract)
        ports = read_ports(args.netlist, args.module)
        owner = claim(ports, groups)
        sdc = read_top_sdc(args.top_sdc)
        write_view(args.out, args.corner, values, groups, ports, owner, sdc)
    except (ContractError, OSError) as error:
        print(f"CONTRACT VIEW FAIL: {error}")
        return 1
    print(f"CONTRACT VIEW: {args.out}, {len(ports)} ports in {len(groups)} groups, corner {args.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
