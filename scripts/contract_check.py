#!/usr/bin/env python3
"""Measured port groups and bank insertion of a built top against the bank's port contract."""

import argparse
import fnmatch
import os
import sys

from contract_view import ContractError, read_contract


def read_ports(path):
    measured = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("port"):
        raise ContractError(f"{path}: no header")
    for line in lines[1:]:
        words = line.split()
        if len(words) < 5:
            raise ContractError(f"{path}: not understood: {line}")
        values = []
        for word in words[-3:]:
            try:
                values.append(None if word == "-" else float(word))
            except ValueError:
                raise ContractError(f"{path}: not understood: {line}")
        measured[words[0]] = values
    if not measured:
        raise ContractError(f"{path}: no port")
    return measured


def read_insertion(path):
    insertion = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("bank"):
        raise ContractError(f"{path}: no bank table")
    for line in lines[1:]:
        if not line.strip():
            break
        words = line.split()
        try:
            insertion[words[0]] = float(words[-1])
        except (ValueError, IndexError):
            raise ContractError(f"{path}: not understood: {line}")
    if not insertion:
        raise ContractError(f"{path}: no bank")
    return insertion


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--contract", required=True)
    parser.add_argument("--arrivals", action="append", required=True, metavar="CORNER=FOLDER")
    parser.add_argument("--untimed", nargs="*", default=[], help="groups that the mode may leave untimed")
    args = parser.parse_args()

    failures = []
    try:
        values, groups = read_contract(args.contract)
        for entry in args.arrivals:
            corner, folder = entry.split("=", 1)
            ports = read_ports(os.path.join(folder, "top_arrivals_ports.txt"))
            insertion = read_insertion(os.path.join(folder, "top_arrivals.txt"))

            target = values[f"insertion_{corner}"]
            tolerance = values["insertion_tolerance"]
            low, high = min(insertion.values()), max(insertion.values())
            print(f"{corner}: bank insertion {low:.1f} to {high:.1f} ps, contract {target:.1f} +- {tolerance:.1f} ps")
            if low < target - tolerance or high > target + tolerance:
                failures.append(f"{corner}: bank insertion outside the contract")

            print(f"{'group':<16} {'min':>8} {'earliest':>9} {'margin':>7} {'max':>8} {'latest':>7} {'margin':>7}")
            claimed = set()
            for group, fields in groups.items():
                if group == "clock":
                    continue
                members = [port for port in ports
                           if any(fnmatch.fnmatchcase(port, pattern) for pattern in fields["ports"])]
                claimed.update(members)
                # the latest time less the common-path credit of its worst path, as flat timing takes it
                least = [ports[port][0] for port in members if ports[port][0] is not None]
                largest = [ports[port][1] - ports[port][2] for port in members if ports[port][1] is not None]
                if not members or (not least or not largest) and group not in args.untimed:
                    failures.append(f"{corner}: group {group} was not measured")
                    continue
                row = f"{group:<16}"
                if least:
                    least = min(least)
                    row += f" {least:8.1f} {fields['earliest']:9.1f} {least - fields['earliest']:7.1f}"
                    if least < fields["earliest"]:
                        failures.append(f"{corner}: group {group} earliest {least:.1f} ps, contract {fields['earliest']:.1f}")
                else:
                    row += f" {'-':>8} {fields['earliest']:9.1f} {'-':>7}"
                if largest:
                    largest = max(largest)
                    row += f" {largest:8.1f} {fields['latest']:7.1f} {fields['latest'] - largest:7.1f}"
                    if largest > fields["latest"]:
                        failures.append(f"{corner}: group {group} latest {largest:.1f} ps, contract {fields['latest']:.1f}")
                else:
                    row += f" {'-':>8} {fields['latest']:7.1f} {'-':>7}"
                print(row + ("  (not timed in this mode)" if not least or not largest else ""))
            for port in sorted(set(ports) - claimed):
                failures.append(f"{corner}: port {port} is in no group of the contract")
    except (ContractError, OSError, ValueError, KeyError) as error:
        print(f"CONTRACT CHECK FAIL: {error}")
        return 1

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"CONTRACT CHECK FAIL: {len(failures)} items outside the contract")
        return 1
    print("CONTRACT CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
