#!/usr/bin/env python3
"""Hold the flow's static drop estimate of each supply net to its limit."""
import argparse
import csv
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True)
parser.add_argument("--limit", type=float, required=True, help="percent of the supply")
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--voltages", help="folder of the estimate's NET.csv node voltages")
parser.add_argument("--bank", default="u_bank", help="instance name of the hardened bank")
parser.add_argument("--bank-report", help="the bank's sign-off report, whose drop adds to the top's at its pins")
parser.add_argument("--total-limit", type=float, default=3.0, help="percent of the supply, both levels")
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

# the sum of levels: the bank's own drop on each rail and the top's at the bank's supply pins
if args.bank_report:
    if not args.voltages:
        sys.exit("drop: the sum of levels needs the estimate's node voltages")
    checks = json.load(open(args.bank_report))["checks"]
    bank_drop = {}
    for item in checks["ir"]["items"]:
        found = re.match(r"drop/(\S+)$", item["name"])
        percent = re.match(r"([0-9.]+) %", item["text"])
        if not found or not percent:
            sys.exit(f"drop: unread item of the bank's drop check: {item}")
        bank_drop[found.group(1)] = float(percent.group(1))
    if set(bank_drop) != {"VDD", "VSS"}:
        sys.exit(f"drop: the bank's report gives {sorted(bank_drop)}, not VDD and VSS")
    for net, supply in (("VDD", args.volts), ("VSS", 0.0)):
        worst = None
        with open(f"{args.voltages}/{net}.csv") as table:
            for row in csv.DictReader(table):
                # the bank instances themselves, not cells named after them (the bank clock pins' buffers)
                instance = row["Instance"].replace("\\", "")
                if instance != args.bank and not instance.endswith("." + args.bank):
                    continue
                percent = abs(supply - float(row["Voltage"])) / args.volts * 100
                if worst is None or percent > worst[0]:
                    worst = (percent, row["Instance"].replace("\\", ""))
        if worst is None:
            sys.exit(f"drop: no {args.bank} instance in {args.voltages}/{net}.csv")
        total = worst[0] + bank_drop[net]
        verdict = "within" if total <= args.total_limit else "over"
        failed |= total > args.total_limit
        print(f"drop {net}, both levels: {bank_drop[net]:.2f}% in the bank and {worst[0]:.2f}% at {worst[1]}'s pins, "
              f"{total:.2f}%, {verdict} its limit of {args.total_limit}%")
sys.exit(1 if failed else 0)
