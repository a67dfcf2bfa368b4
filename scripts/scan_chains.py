#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r'^(\w+)_ASAP7_75t_(R|L|SL)$')
CLOCK_GATE = re.compile(r'^ICG\w*_ASAP7_75t_(R|L|SL)$')
CLOCK_GATE_MODEL = 'ICGx1_ASAP7_75t_L'
FLIP_FLOP = re.compile(r'^(SDF|DFF|ASYNC_DFF)')


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.loads = defaultdict(list)
        self.drivers = {}


def split_statements(text):
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    return [statement.strip() for statement in text.split(';')]


def expand(net):
    match = re.match(r'^(\S+)\s*\[(\d+):(\d+)\]$', net)
    if not match:
        return [net]
    name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f'{name}[{bit}]' for bit in range(high, low + step, step)]


def read_netlist(path, modules):
    with open(path) as source:
        statements = split_statements(source.read())
    module = None
    for statement in statements:
        head = re.search(r'^\s*module\s+(\w+)', statement, re.M)
        if head:
            module = Module(head.group(1))
            modules[module.name] = module
            continue
        if module is None:
            continue
        if statement.startswith('endmodule'):
            module = None
            continue
        declaration = re.match(r'^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$', statement, re.S)
        if declaration:
            direction, high, low, names = declaration.groups()
            for name in names.split(','):
                name = name.strip()
                bits = [name] if high is None else expand(f'{name}[{high}:{low}]')
                for bit in bits:
                    module.ports[bit] = direction
            continue
        assign = re.match(r'^assign\s+(\S+)\s*=\s*(\S+)$', statement)
        if assign:
            target, value = assign.groups()
            module.instances.append(('assign', target, {'A': value, 'Y': target}))
            continue
        instance = re.match(r'^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', statement, re.S)
        if instance and instance.group(1) not in ('wire', 'reg', 'supply0', 'supply1'):
            master, name, body = instance.groups()
            pins = dict((pin, net.strip()) for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', body))
            module.instances.append((master, name, pins))
    return modules


def output_pins(model_files):
    models = {}
    for path in model_files:
        read_netlist(path, models)
    return {name: {pin for pin, direction in model.ports.items() if direction == 'output'}
            for name, model in models.items()}


def model_name(master):
    if CLOCK_GATE.match(master):
        return CLOCK_GATE_MODEL
    match = CELL.match(master)
    return f'{match.group(1)}_ASAP7_75t_R' if match else master


def connect(module, outputs, blocks):
    for master, name, pins in module.instances:
        if master == 'assign':
            driven = {'Y'}
        elif master in blocks:
            driven = {pin for pin, direction in blocks[master].ports.items() if direction == 'output'}
        elif CLOCK_GATE.match(master):
            driven = {'GCLK'}
        else:
            driven = outputs.get(model_name(master))
            if driven is None:
                continue
        for pin, net in pins.items():
            if pin in driven:
                module.drivers[net] = (master, name, pin)
            else:
                module.loads[net].append((master, name, pin, pins))


def trace(module, start, end_ports, blocks, outputs, inside, members):
    """follow a chain from net start to one of end_ports: returns (port, flops, inversions); adds its flip-flops to members"""
    net = start
    flops = 0
    inversions = 0
    visited = set()
    while True:
        if net in end_ports:
            return net, flops, inversions
        steps = []
        frontier = [(net, 0)]
        seen = {net}
        while frontier:
            current, inverted = frontier.pop()
            if current in end_ports and current != net:
                steps.append(('port', current, inverted, 0, 0, None))
            for master, name, pin, pins in module.loads.get(current, []):
                base = CELL.match(master).group(1) if CELL.match(master) else master
                if master in blocks and pin == 'scan_in':
                    steps.append(('block', pins.get('scan_out'), inverted, *inside(master), None))
                elif base.startswith('SDF') and pin == 'SI':
                    steps.append(('flop', pins.get('QN') or pins.get('Q'), inverted + ('QN' in pins), 1, 0, name))
                # repair may buffer a chain link with the kit's clock inverter (CKINVDC) as well
                elif pin == 'A' and (base.startswith(('BUF', 'HB', 'INV', 'CKINV')) or master == 'assign'):
                    out = pins.get('Y')
                    if out and out not in seen:
                        seen.add(out)
                        frontier.append((out, inverted + base.startswith(('INV', 'CKINV'))))
                elif pin == 'D' and base.startswith(('DLL', 'DHL')):
                    out = pins.get('Q')
                    if out and out not in seen:
                        seen.add(out)
                        frontier.append((out, inverted))
        if len(steps) != 1:
            what = 'ends' if not steps else f'forks into {len(steps)} paths'
            raise ChainError(f'{module.name}: chain from {start} {what} at net {net} after {flops} flip-flops')
        kind, following, inverted, block_flops, block_inversions, flop = steps[0]
        if flop is not None:
            members.add(flop)
        inversions += inverted + block_inversions
        flops += block_flops
        if kind == 'port':
            return following, flops, inversions
        if following is None or following in visited:
            raise ChainError(f'{module.name}: chain from {start} loops or has no output at net {net}')
        visited.add(following)
        net = following


def tied(module, net, depth=0):
    if re.match(r"^1'b[01]$", net):
        return net
    driver = module.drivers.get(net)
    if driver is None:
        return 'undriven'
    master, name, pin = driver
    if master.startswith('TIE'):
        return f'tied by {master}'
    if (master == 'assign' or master.startswith(('BUF', 'HB', 'INV', 'CKINV'))) and depth < 64:
        pins = next(p for m, n, p in module.instances if n == name)
        return tied(module, pins.get('A', ''), depth + 1)
    return None


def set_aside(module, members):
    """count the spare registers of a module; every other flip-flop must be in a chain"""
    spares = 0
    unchained = []
    for master, name, pins in module.instances:
        match = CELL.match(master)
        if not match or not FLIP_FLOP.match(match.group(1)) or name in members:
            continue
        clock = tied(module, pins.get('CLK', ''))
        # a spare holds no state only while its clock is tied and its output unconnected
        if name.lstrip('\\').startswith('spare_') and clock not in (None, 'undriven') and not pins.get('QN'):
            spares += 1
        else:
            unchained.append(name)
    if unchained:
        raise ChainError(f'{module.name}: registers in no chain ({len(unchained)}), such as {" ".join(sorted(unchained)[:3])}')
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--models', action='append', required=True)
    parser.add_argument('--chains', type=int, required=True)
    parser.add_argument('--header', required=True, help='SystemVerilog include with lengths and parities')
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    if args.top not in modules:
        print(f'scan_chains: no module {args.top}')
        return 1
    outputs = output_pins(args.models)
    blocks = {name: module for name, module in modules.items() if name != args.top}
    for module in modules.values():
        connect(module, outputs, blocks)

    masters = {master for module in modules.values() for master, _, _ in module.instances}
    missing = sorted(m for m in masters if CELL.match(m) and not CLOCK_GATE.match(m) and model_name(m) not in outputs)
    if missing:
        print(f'scan_chains: no simulation model for {" ".join(missing)}')
        return 1

    block_chains = {}
    chained = {args.top: set()}

    def inside(name):
        if name not in block_chains:
            block = blocks[name]
            reason = tied(block, 'scan_out')
            if reason:
                raise ChainError(f'chains not stitched: {name} scan_out is {reason}')
            members = set()
            _, flops, inversions = trace(block, 'scan_in', {'scan_out'}, {}, outputs, None, members)
            block_chains[name] = (flops, inversions)
            chained[name] = members
        return block_chains[name]

    top = modules[args.top]

    def port(name, index):
        return name if args.chains == 1 and name in top.ports else f'{name}[{index}]'

    ends = {port('scan_out', i) for i in range(args.chains)}
    chains = []
    try:
        for index in range(args.chains):
            reason = tied(top, port('scan_out', index))
            if reason:
                raise ChainError(f'chains not stitched: {port("scan_out", index)} is {reason}')
            end, flops, inversions = trace(top, port('scan_in', index), ends, blocks, outputs, inside, chained[args.top])
            if end != port('scan_out', index):
                raise ChainError(f'chain from {port("scan_in", index)} ends at {end}')
            if flops == 0:
                raise ChainError(f'chain {index} holds no flip-flop')
            chains.append((flops, inversions % 2))
        spares = {}
        for name, members in chained.items():
            spares[name] = set_aside(modules[name], members)
    except ChainError as error:
        print(f'scan_chains: {error}')
        return 1

    with open(args.header, 'w') as header:
        header.write(f'localparam int CHAINS = {args.chains};\n')
        header.write('localparam int CHAIN_LENGTH [CHAINS] = \'{' + ', '.join(str(c[0]) for c in chains) + '};\n')
        header.write('localparam bit CHAIN_INVERTS [CHAINS] = \'{' + ', '.join(str(c[1]) for c in chains) + '};\n')

    print(f'{"chain":>5} {"flops":>6} {"inverts":>7}')
    for index, (flops, inverts) in enumerate(chains):
        print(f'{index:>5} {flops:>6} {inverts:>7}')
    print(f'{sum(c[0] for c in chains)} scan flip-flops in {len(chains)} chains')
    for name, count in spares.items():
        print(f'{name}: {count} spare registers set aside, in no chain and clocked by a tie cell')
    return 0


if __name__ == '__main__':
    sys.exit(main())
