#!/usr/bin/env python3
"""Hold the flow's static drop estimate of each supply net to its limit."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
parser.add_argument("--volts", type=float, default=0.7)
args = parser.parse_args()

text = open(args.log).read()
if "instance powers:" not in text:
    sys.exit("drop: the estimate ran without the workload's instance powers")
nets = {}
net = None
for line in text.splitlines():
    name = re.match(r"Net\s*:\s*(\S+)", line)
    if name:
        net = name.group(1)
    worst = re.match(r"Worstcase IR drop:\s*(\S+) V", line)
    if worst:
        if net is None or net in nets:
            sys.exit(f"drop: a worst drop without its own net: {line}")
        nets[net] = worst.group(1)
if set(nets) != {"VDD", "VSS"}:
    sys.exit(f"drop: expected a worst drop for VDD and VSS, found {sorted(nets)}")
failed = False
for net in ("VDD", "VSS"):
    percent = float(nets[net]) / args.volts * 100
    verdict = "within" if percent <= args.limit else "over"
    failed |= percent > args.limit
    print(f"drop {net}: {percent:.2f}% of {args.volts} V, {verdict} its limit of {args.limit}%")
sys.exit(1 if failed else 0)
