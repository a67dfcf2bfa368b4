#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

from package_sizes import Package, parse_defines


def latency_limit(limits):
    with open(limits, 'rb') as source:
        goals = tomllib.load(source).get('goal', [])
    for goal in goals:
        if goal.get('figure') == 'bench_verdict_latency_cycles' and 'max' in goal:
            return goal['max']
    raise ValueError(f'{limits}: no goal on bench_verdict_latency_cycles')


def read_log(path):
    banks = None
    rows = {}
    passed = False
    in_table = False
    with open(path) as source:
        for line in source:
            header = re.match(r'test latency seed \d+ period [\d.]+ ns banks (\d+)', line)
            if header:
                banks = int(header.group(1))
                continue
            if re.match(r'bank\s+doorbells\s+min\s+max\s*$', line):
                in_table = True
                continue
            if in_table:
                row = re.match(r'\s*(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$', line)
                if row:
                    bank, doorbells, lowest, highest = map(int, row.groups())
                    if bank in rows:
                        raise ValueError(f'{path}: bank {bank} listed twice')
                    rows[bank] = (doorbells, lowest, highest)
                    continue
                in_table = False
            if line.strip() == 'BENCH PASS':
                passed = True
    if banks is None:
        raise ValueError(f'{path}: not a latency run (no header line)')
    return banks, rows, passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--log', required=True)
    parser.add_argument('--package', required=True)
    parser.add_argument('--define', action='append', default=[], metavar='NAME=VALUE', help='a define of the run')
    parser.add_argument('--limits', required=True)
    args = parser.parse_args()

    try:
        expected = Package(args.package, parse_defines(args.define)).value('NUM_BANKS')
        limit = latency_limit(args.limits)
        banks, rows, passed = read_log(args.log)
    except (OSError, ValueError) as error:
        print(f'latency_table: {error}')
        return 1

    problems = []
    if banks != expected:
        problems.append(f'the run had {banks} banks and the RTL has {expected}: the log is stale')
    if not passed:
        problems.append('the run did not end in BENCH PASS')

    print(f'{"bank":>4} {"doorbells":>9} {"min":>4} {"max":>4}  limit {limit}')
    for bank in range(max(expected, banks)):
        if bank not in rows:
            print(f'{bank:>4} {"-":>9} {"-":>4} {"-":>4}  missing')
            problems.append(f'no row for bank {bank}')
            continue
        doorbells, lowest, highest = rows[bank]
        verdict = 'ok'
        if doorbells == 0:
            verdict = 'no samples'
            problems.append(f'bank {bank} has no samples')
        elif highest > limit:
            verdict = 'over'
            problems.append(f'bank {bank} takes {highest} cycles')
        print(f'{bank:>4} {doorbells:>9} {lowest:>4} {highest:>4}  {verdict}')
    extra = sorted(set(rows) - set(range(expected)))
    if extra:
        problems.append(f'rows for banks the RTL does not have: {extra}')

    print(f'log: {args.log}')
    for problem in problems:
        print(f'latency_table: {problem}')
    if problems:
        return 1
    print(f'worst latency {max(row[2] for row in rows.values())} cycles over {expected} banks')
    return 0


if __name__ == '__main__':
    sys.exit(main())
