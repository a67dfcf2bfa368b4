#!/usr/bin/env python3
import argparse
import json
import math
import re
import statistics
import sys
from collections import Counter, defaultdict

PS = 1e12


class Failure(Exception):
    pass


def documents(path):
    with open(path) as source:
        text = source.read()
    blocks = [block for block in text.split('###\n') if block.strip()]
    if not blocks:
        raise Failure(f'{path} holds no report')
    checks = []
    for block in blocks:
        try:
            checks.extend(json.loads(block)['checks'])
        except (ValueError, KeyError) as error:
            raise Failure(f'{path}: cannot read a report ({error})')
    return checks


def min_input_delays(path):
    delays = {}
    pattern = re.compile(r'^set_input_delay (\S+) .*-min .*\[get_ports \{(.+)\}\]$')
    with open(path) as sdc:
        for line in sdc:
            found = pattern.match(line.strip())
            if found:
                delays[found.group(2)] = float(found.group(1))
    return delays


def session(path):
    values = {}
    with open(path) as source:
        for line in source:
            key, _, value = line.strip().partition(' ')
            values[key] = value
    return values


def is_hold_buffer(point, prefix):
    return point.get('instance', '').startswith(prefix)


# the clock gate that the register's clock passes, and the net at its clock pin
def clock_group(clock_path):
    gates = [p['instance'] for p in clock_path if p.get('cell', '').startswith('ICG')]
    return (gates[-1] if gates else 'ungated'), clock_path[-1].get('net', '')


class Path:
    def __init__(self, check, delays, prefix):
        self.check = check
        self.start = check['startpoint']
        self.end = check['endpoint']
        source = check['source_path']
        target = check['target_clock_path']
        if not source or not target:
            raise Failure(f'path to {self.end} has no data or no capture clock')
        self.capture = target[-1]['arrival'] * PS
        if check.get('source_clock_path'):
            self.launch = check['source_clock_path'][-1]['arrival'] * PS
            self.launch_group = clock_group(check['source_clock_path'])
        else:
            port = source[0]['pin']
            if port not in delays:
                raise Failure(f'no minimum input delay for {port}')
            self.launch = source[0]['arrival'] * PS - delays[port]
            self.launch_group = None
        self.capture_group = clock_group(target)
        self.arrival = check['data_arrival_time'] * PS
        self.required = check['required_time'] * PS
        self.slack = check['slack'] * PS
        self.crpr = check['crpr'] * PS
        self.margin = check['margin'] * PS
        self.uncertainty = self.required - self.capture - self.crpr - self.margin
        self.skew = self.capture - self.launch
        self.start_cell = source[0].get('cell', '')
        self.end_cell = target[-1].get('cell', '') if check['type'] == 'check' else 'port'
        # each hold buffer's delay runs from its input to the pin after its output, so its own wire is counted
        self.chain = 0.0
        self.buffers = 0
        self.other_delay = 0.0
        for at, point in enumerate(source):
            if not point['pin'].endswith('/A') or at + 2 >= len(source):
                continue
            delay = (source[at + 2]['arrival'] - point['arrival']) * PS
            if is_hold_buffer(point, prefix):
                self.chain += delay
                self.buffers += 1
            elif point.get('cell', '').startswith(('BUF', 'HB')):
                self.other_delay += delay
        self.path = self.arrival - self.launch
        self.bare = self.path - self.chain

    def nominal(self, clocks, reference, mean):
        self.mean = mean
        capture_pin = self.check['target_clock_path'][-1]['pin']
        if capture_pin not in clocks:
            raise Failure(f'no nominal clock arrival at {capture_pin}')
        self.capture_nominal = clocks[capture_pin]
        if self.check.get('source_clock_path'):
            launch_pin = self.check['source_clock_path'][-1]['pin']
            if launch_pin not in clocks:
                raise Failure(f'no nominal clock arrival at {launch_pin}')
            self.launch_nominal = clocks[launch_pin]
        elif reference is None:
            raise Failure('no nominal path from an input port')
        else:
            self.launch_nominal = reference
        self.nominal_skew = self.capture_nominal - self.launch_nominal

    def requirement(self):
        return self.margin + self.uncertainty


def spread(values, digits=1):
    if not values:
        return '-'
    values = sorted(values)
    low = values[int(0.1 * (len(values) - 1))]
    high = values[int(0.9 * (len(values) - 1))]
    return f'{statistics.median(values):.{digits}f} ({low:.{digits}f} to {high:.{digits}f})'


def kind_of(cell, pin):
    if cell == 'port' or cell == '':
        return 'port'
    if cell.startswith(('fakeram', 'fakeregfile')):
        return 'RAM'
    if cell == 'dbc_bank':
        return 'partition'
    if cell.startswith(('SDF', 'DFF', 'DHL', 'DLL')):
        return 'register ' + pin.rsplit('/', 1)[-1]
    return cell


def nominal_clocks(checks):
    found = {}
    for check in checks:
        for side in ('source_clock_path', 'target_clock_path'):
            points = check.get(side)
            if points:
                found[points[-1]['pin']] = points[-1]['arrival'] * PS
    return found


# paths from input ports launch at the reference register's clock arrival
def reference_launch(checks, delays):
    times = [check['source_path'][0]['arrival'] * PS - delays[check['source_path'][0]['pin']]
             for check in checks if not check.get('source_clock_path') and check['source_path'][0]['pin'] in delays]
    return statistics.median(times) if times else None


ROWS = (
    ('requirement (hold time or output budget, and uncertainty)', lambda p: p.requirement()),
    ('skew as timed, late capture less early launch', lambda p: p.skew),
    ('  without derates', lambda p: p.nominal_skew),
    ('  reconvergence credit', lambda p: p.crpr),
    ('  left after the credit', lambda p: p.skew + p.crpr),
    ('capture clock less the mean arrival, as timed', lambda p: p.capture - p.mean),
    ('launch clock less the mean arrival, as timed', lambda p: p.launch - p.mean),
    ('path delay without the chain', lambda p: p.bare),
    ('slack without the chain', lambda p: p.slack - p.chain),
    ('chain delay', lambda p: p.chain),
    ('delay a buffer, with its wire', lambda p: p.chain / p.buffers if p.buffers else None),
    ('slack now', lambda p: p.slack),
)


def main():
    parser = argparse.ArgumentParser(description='why each hold chain was needed, from timing reports of its end')
    parser.add_argument('--chains', required=True, help='chain list of hold_chains.py')
    parser.add_argument('--reports', required=True, help='folder written by hold_causes.tcl')
    parser.add_argument('--prefix', default='hold')
    parser.add_argument('--margin', type=float, required=True, help='hold margin of the repair, ps')
    parser.add_argument('--margins', default='0,5,10,15', help='margins, ps, at which to count the cells that each chain needs')
    parser.add_argument('--cell', action='append', default=[],
                        help='NAME=PS: count the cells of this delay, with its wire, that each chain needs')
    parser.add_argument('--paths', help='write one line a chain end with its figures')
    arguments = parser.parse_args()

    try:
        delays = min_input_delays(f'{arguments.reports}/effective.sdc')
        facts = session(f'{arguments.reports}/session.txt')
        mean = float(facts['mean_clock_arrival'])
        chain_paths = documents(f'{arguments.reports}/chain_ends.json')
        scan_paths = documents(f'{arguments.reports}/scan_inputs.json')
        input_paths = documents(f'{arguments.reports}/from_inputs.json')
        nominal = []
        for name in ('chain_ends', 'scan_inputs', 'from_inputs'):
            nominal.extend(documents(f'{arguments.reports}/{name}_nominal.json'))
        with open(arguments.chains) as listing:
            header = listing.readline().rstrip('\n').split('\t')
            chains = [dict(zip(header, line.rstrip('\n').split('\t'))) for line in listing]
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f'hold_causes: FAIL {error}')
        return 2

    clocks = nominal_clocks(nominal)
    reference = reference_launch(nominal, delays)
    margins = [float(m) for m in arguments.margins.split(',')]
    cells = []
    for entry in arguments.cell:
        name, _, delay = entry.partition('=')
        cells.append((name, float(delay)))
    by_end = {}
    by_through = defaultdict(list)
    try:
        timed = [Path(check, delays, arguments.prefix) for check in chain_paths]
        for path, check in zip(timed, chain_paths):
            by_end[path.end] = path
            for point in check['source_path']:
                by_through[point['pin']].append(path)
        scan = [Path(check, delays, arguments.prefix) for check in scan_paths]
        inputs = [Path(check, delays, arguments.prefix) for check in input_paths]
        for path in timed + scan + inputs:
            path.nominal(clocks, reference, mean)
    except (Failure, KeyError) as error:
        print(f'hold_causes: FAIL {error}')
        return 2

    # each chain end with the path that its check reports
    rows = defaultdict(list)
    missing = []
    for chain in chains:
        end = chain['end'][5:] if chain['end'].startswith('port ') else chain['end']
        path = by_end.get(end)
        if path is None:
            found = [p for p in by_through.get(end, []) if p.buffers]
            path = min(found, key=lambda p: p.slack) if found else None
        if path is None or not path.buffers:
            missing.append(end)
            continue
        rows[chain['class']].append((chain, path))
    if missing:
        print(f'hold_causes: FAIL no timed path through the chain of {len(missing)} chain ends, {missing[0]} first')
        return 2

    print(f'mean clock arrival {mean:.1f} ps (nominal reference launch {reference:.1f} ps), reference register '
          f'{facts["reference"]}, worst hold slack {float(facts["worst_hold"]) * PS:.1f} ps, repair margin {arguments.margin:g} ps')
    print('figures in ps, median (10th to 90th percentile)')
    for name in sorted(rows, key=lambda n: (not n.startswith('scan'), not n.startswith('port'), n)):
        pairs = rows[name]
        paths = [p for _, p in pairs]
        lengths = [int(c['length']) for c, _ in pairs]
        print(f'\n{name}: {len(pairs)} ends, {sum(lengths)} buffers along them')
        for label, figure in ROWS:
            values = [v for v in (figure(p) for p in paths) if v is not None]
            print(f'  {label:<56} {spread(values)}')
        # cells that each chain would need at a margin, at its own delay a buffer or at a given cell's delay
        delays_per_cell = [('its own buffers', None)] + cells
        for label, delay in delays_per_cell:
            counts = []
            for margin in margins:
                counts.append(sum(math.ceil(max(0.0, margin + p.chain - p.slack) / (delay or p.chain / p.buffers))
                                  for p in paths))
            print(f'  cells needed at margins {"/".join(f"{m:g}" for m in margins)} ps, {label}: '
                  + '/'.join(str(c) for c in counts))
        kinds = Counter(f'{kind_of(p.start_cell, p.start)} to {kind_of(p.end_cell, p.end)}' for p in paths)
        print('  start to end as timed: ' + ', '.join(f'{k} {n}' for k, n in kinds.most_common()))
        if name == 'scan hop':
            gates = sum(1 for p in paths if p.launch_group and p.launch_group[0] != p.capture_group[0])
            leaves = sum(1 for p in paths if p.launch_group and p.launch_group[1] != p.capture_group[1])
            print(f'  hops between clock-gate groups {gates}, between leaf nets {leaves} of {len(paths)}')
        ports = Counter(f'{delays[p.start]:g}' for p in paths if p.start in delays)
        if ports:
            print('  minimum input delay: ' + ', '.join(f'{k} ps at {n} ends' for k, n in ports.most_common()))

    # every scan hop, with or without a chain
    padded = [p for p in scan if p.buffers]
    plain = [p for p in scan if not p.buffers and p.launch_group]
    print(f'\nall scan hops: {len(scan)}, with hold buffers {len(padded)}')
    for label, group in (('with hold buffers', padded), ('without', plain)):
        gates = sum(1 for p in group if p.launch_group and p.launch_group[0] != p.capture_group[0])
        leaves = sum(1 for p in group if p.launch_group and p.launch_group[1] != p.capture_group[1])
        print(f'  {label:<18} {len(group):>5} hops, nominal skew {spread([p.nominal_skew for p in group])}, '
              f'skew less credit {spread([p.skew + p.crpr for p in group])}, across gate groups {gates}, '
              f'across leaf nets {leaves}, path without chain {spread([p.bare for p in group])}, '
              f'slack without chain {spread([p.slack - p.chain for p in group])}')
    others = [p for p in plain if p.other_delay > 0]
    print(f'  hops without hold buffers that pass buffers of other names: {len(others)}, of which '
          f'{sum(1 for p in others if p.slack - p.other_delay < arguments.margin)} would fall below the margin and '
          f'{sum(1 for p in others if p.slack - p.other_delay < 0)} below 0 without them')
    for low, high in ((-1000, -10), (-10, -5), (-5, 0), (0, 5), (5, 10), (10, 20), (20, 1000)):
        band = [p for p in scan if p.launch_group and low <= p.nominal_skew < high]
        if band:
            share = sum(1 for p in band if p.buffers) / len(band)
            print(f'  nominal skew {low:>5} to {high:<5} ps: {len(band):>5} hops, {100 * share:.0f}% padded, '
                  f'{sum(p.buffers for p in band)} buffers')

    # every register fed from an input port
    registers = [p for p in inputs if p.end_cell != 'port' and kind_of(p.end_cell, p.end).startswith('register')]
    if registers:
        print(f'\nregisters timed from input ports: {len(registers)}, padded {sum(1 for p in registers if p.buffers)}')
        for label, group in (('padded', [p for p in registers if p.buffers]),
                             ('not padded', [p for p in registers if not p.buffers])):
            print(f'  {label:<11} capture less mean, nominal {spread([p.capture_nominal - mean for p in group])}, '
                  f'slack without chain {spread([p.slack - p.chain for p in group])}')
        by_port = defaultdict(list)
        for p in registers:
            by_port[re.sub(r'\[\d+\]$', '', p.start)].append(p)
        for port, group in sorted(by_port.items()):
            print(f'  {port:<14} {len(group):>4} registers, {sum(p.buffers for p in group):>5} buffers, '
                  f'capture less mean, nominal {spread([p.capture_nominal - mean for p in group])}, '
                  f'minimum input delay {delays.get(group[0].start, "?")}')

    if arguments.paths:
        with open(arguments.paths, 'w') as listing:
            listing.write('class\tend\tstart\ttimed_end\tlength\trequirement\tskew\tnominal_skew\tcrpr\t'
                          'bare_path\tchain\tslack\n')
            for name, pairs in rows.items():
                for chain, p in pairs:
                    listing.write(f'{name}\t{chain["end"]}\t{p.start}\t{p.end}\t{chain["length"]}\t{p.requirement():.2f}\t'
                                  f'{p.skew:.2f}\t{p.nominal_skew:.2f}\t{p.crpr:.2f}\t{p.bare:.2f}\t{p.chain:.2f}\t'
                                  f'{p.slack:.2f}\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
