#!/usr/bin/env python3
"""Fail a routed level on router violations, unrouted nets or negative slack that signoff/pending does not list."""
import argparse
import json
import re
import sys
from pathlib import Path


def metric(path, key):
    data = json.loads(Path(path).read_text())
    if key not in data:
        raise KeyError(f"{path} has no {key}")
    return float(data[key])


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def unrouted_nets(def_path):
    text = Path(def_path).read_text()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise ValueError(f"{def_path} has no NETS section")
    missing = []
    for record in text[start.end():end.start()].split(";"):
        record = record.strip()
        if not record.startswith("-"):
            continue
        name = record.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)", record)
        if len(pins) < 2 or "+ USE POWER" in record or "+ USE GROUND" in record:
            continue
        if "ROUTED" not in record:
            missing.append(name)
    return missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--logs", required=True, help="the flow's log folder with 5_2_route.json and 6_report.json")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    parser.add_argument("--route", help="the router's metrics, where an eco routed last (default: 5_2_route.json in --logs)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    listed = pending_keys(args.pending) if Path(args.pending).exists() else set()
    logs = Path(args.logs)
    misses = []
    try:
        violations = metric(args.route or logs / "5_2_route.json", "detailedroute__route__drc_errors")
        setup = metric(logs / "6_report.json", "finish__timing__setup__ws")
        hold = metric(logs / "6_report.json", "finish__timing__hold__ws")
        unrouted = unrouted_nets(args.def_path)
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"FLOW GATE FAIL {args.level}: cannot read the flow's results: {error}")
        return 1

    print(f"{args.level}: router violations {violations:.0f}, setup {setup:.1f} ps, hold {hold:.1f} ps, "
          f"unrouted nets {len(unrouted)}")
    if violations > 0:
        misses.append(("router_violations", f"{violations:.0f} router violations"))
    if setup < 0:
        misses.append(("setup", f"setup slack {setup:.1f} ps"))
    if hold < 0:
        misses.append(("hold", f"hold slack {hold:.1f} ps"))
    if unrouted:
        misses.append(("unrouted", f"{len(unrouted)} unrouted nets, first {unrouted[0]}"))

    failed = False
    for item, text in misses:
        key = f"flow_gate_{args.level}_{item}"
        if key in listed:
            print(f"  listed in pending as {key}: {text}")
        else:
            print(f"  not listed ({key}): {text}")
            failed = True
    print(f"FLOW GATE {'FAIL' if failed else 'PASS'} {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
