#!/usr/bin/env python3
"""Compare the hold slack of each bank endpoint alone with its slack in flat timing across both levels."""
import argparse
import csv
import math
import sys


def read_slacks(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["scope", "pin", "slack_ps"]:
            sys.exit(f"hold margin: {path} has columns {reader.fieldnames}")
        for row in reader:
            try:
                slack = float(row["slack_ps"])
            except ValueError:
                sys.exit(f"hold margin: {path}: no number in {row}")
            rows.setdefault(row["pin"], []).append((row["scope"], slack))
    if not rows:
        sys.exit(f"hold margin: {path} has no endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--alone", required=True, help="hold slacks of the bank alone")
    parser.add_argument("--flat", required=True, help="hold slacks of the same pins in flat timing")
    parser.add_argument("--label", required=True)
    parser.add_argument("--near", type=float, default=40.0, help="endpoints whose slack alone is under this, in ps")
    parser.add_argument("--margin", type=float, help="fail if an endpoint loses more than this in flat timing")
    args = parser.parse_args()

    alone = read_slacks(args.alone)
    flat = read_slacks(args.flat)
    missing = sorted(set(alone) - set(flat))
    if missing:
        sys.exit(f"hold margin: {len(missing)} endpoints of the bank have no flat slack, {missing[0]} first")

    losses = []
    for pin, entries in alone.items():
        slack_alone = entries[0][1]
        scope, slack_flat = min(flat[pin], key=lambda entry: entry[1])
        losses.append((slack_alone - slack_flat, slack_alone, slack_flat, pin, scope))
    near = sorted((entry for entry in losses if entry[1] < args.near), reverse=True)
    if not near:
        sys.exit(f"hold margin: no endpoint under {args.near} ps alone")

    values = sorted(entry[0] for entry in near)
    percentile = values[min(len(values) - 1, math.ceil(0.99 * len(values)) - 1)]
    print(f"{args.label}: {len(losses)} endpoints, {len(near)} under {args.near:g} ps alone")
    print(f"  loss in flat timing: worst {values[-1]:.2f} ps, 99th percentile {percentile:.2f} ps,"
          f" median {values[len(values) // 2]:.2f} ps")
    print(f"  worst flat slack among them {min(entry[2] for entry in near):.2f} ps")
    for loss, slack_alone, slack_flat, pin, scope in near[:5]:
        print(f"  {loss:7.2f}  alone {slack_alone:7.2f}  flat {slack_flat:7.2f}  {scope}/{pin}")
    worst = max(losses)
    if args.margin is not None and worst[0] > args.margin:
        print(f"{args.label}: {worst[4]}/{worst[3]} loses {worst[0]:.2f} ps in flat timing,"
              f" over the margin of {args.margin:g} ps")
        sys.exit(1)


if __name__ == "__main__":
    main()
