#!/usr/bin/env python3
import argparse
import statistics
import sys
from collections import Counter, defaultdict

# cell kinds that occupy rows but carry no logic
PHYSICAL_CLASSES = {'CORE SPACER', 'CORE WELLTAP', 'CORE ANTENNACELL'}
RAM_PREFIXES = ('fakeram', 'fakeregfile')
CLASS_ORDER = ['scan hop', 'port register', 'partition port', 'RAM pin']


class Failure(Exception):
    pass


def unescape(name):
    return name.replace('\\', '')


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ''
        self.pins = {}
        self.supplies = set()

    def signal_pins(self, direction):
        return sorted(pin for pin, way in self.pins.items() if way == direction and pin not in self.supplies)

    def is_block(self):
        return self.kind.startswith('BLOCK')

    def is_ram(self):
        return self.is_block() and self.name.startswith(RAM_PREFIXES)

    def is_register(self):
        return not self.is_block() and 'CLK' in self.pins and 'D' in self.pins

    def is_clock_gate(self):
        return not self.is_block() and 'CLK' in self.pins and 'GCLK' in self.pins

    def is_buffer(self):
        inputs = self.signal_pins('INPUT')
        outputs = self.signal_pins('OUTPUT')
        return len(inputs) == 1 and len(outputs) == 1 and self.name.startswith(('BUF', 'HB'))


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(';', ' ').split()
                if not words:
                    continue
                # property definitions name MACRO too, indented
                if words[0] == 'MACRO' and not line[0].isspace():
                    if len(words) != 2:
                        raise Failure(f'{path}:{number}: cannot read the MACRO line')
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == 'CLASS' and pin is None and not master.kind:
                    master.kind = ' '.join(words[1:])
                elif words[0] == 'PIN':
                    if len(words) != 2:
                        raise Failure(f'{path}:{number}: cannot read the PIN line')
                    pin = words[1]
                    master.pins[pin] = ''
                elif words[0] == 'DIRECTION' and pin is not None:
                    master.pins[pin] = words[1]
                elif words[0] == 'USE' and pin is not None and words[1] in ('POWER', 'GROUND'):
                    master.supplies.add(pin)
                elif words[0] == 'END' and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = None
    return masters


class Design:
    def __init__(self):
        self.name = ''
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = defaultdict(dict)


def statements(lines, path, first):
    words = []
    start = first
    for number, line in lines:
        text = line.strip()
        if not words:
            if text.startswith('END '):
                return
            if not text:
                continue
            if not text.startswith('- '):
                raise Failure(f'{path}:{number}: expected a statement starting with "-": {text[:80]}')
            start = number
        words.extend(text.split())
        if text.endswith(';'):
            yield start, words
            words = []
    raise Failure(f'{path}: the section that starts at line {first} has no END line')


# only the connections ahead of the first '+' are kept, since the routing makes up most of a net
def net_statements(lines, path, first):
    words = None
    for number, line in lines:
        text = line.strip()
        if words is None:
            if text.startswith('END '):
                return
            if not text:
                continue
            if not text.startswith('- '):
                raise Failure(f'{path}:{number}: expected a net starting with "-": {text[:80]}')
            start = number
            words = []
            connecting = True
        if connecting:
            for word in text.split():
                if word in ('+', ';'):
                    connecting = False
                    break
                words.append(word)
        if text.endswith(';'):
            yield start, words
            words = None
    raise Failure(f'{path}: the NETS section that starts at line {first} has no END line')


def connections(words, path, number):
    if len(words) < 2:
        raise Failure(f'{path}:{number}: net without a name')
    found = []
    at = 2
    while at < len(words):
        close = words.index(')', at) if ')' in words[at:] else -1
        if words[at] != '(' or close - at != 3:
            raise Failure(f'{path}:{number}: cannot read the connections of net {unescape(words[1])}')
        found.append((words[at + 1], words[at + 2]))
        at = close + 1
    return found


def skip(lines, path, section, first):
    for number, line in lines:
        if line.startswith('END ' + section):
            return
    raise Failure(f'{path}: the {section} section that starts at line {first} has no END line')


def read_def(path):
    design = Design()
    seen = set()
    with open(path) as source:
        lines = enumerate(source, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == 'DESIGN' and len(words) >= 2:
                design.name = words[1]
            elif words[0] == 'COMPONENTS':
                seen.add('COMPONENTS')
                for start, statement in statements(lines, path, number):
                    if len(statement) < 4:
                        raise Failure(f'{path}:{start}: cannot read the component')
                    design.components[statement[1]] = statement[2]
            elif words[0] == 'PINS':
                seen.add('PINS')
                for start, statement in statements(lines, path, number):
                    name = statement[1]
                    net = direction = None
                    for at, word in enumerate(statement[:-1]):
                        if word == 'NET':
                            net = statement[at + 1]
                        elif word == 'DIRECTION':
                            direction = statement[at + 1]
                    if net is None or direction is None:
                        raise Failure(f'{path}:{start}: pin {name} without a NET or DIRECTION')
                    if 'SPECIAL' not in statement:
                        design.ports[name] = (net, direction)
            elif words[0] == 'NETS':
                seen.add('NETS')
                for start, statement in net_statements(lines, path, number):
                    name = statement[1]
                    pins = connections(statement, path, start)
                    design.nets[name] = pins
                    for instance, pin in pins:
                        if instance != 'PIN':
                            design.pin_nets[instance][pin] = name
            elif words[0] == 'END' and len(words) >= 2 and words[1] == 'DESIGN':
                seen.add('END DESIGN')
            elif words[0] in ('SPECIALNETS', 'VIAS', 'GROUPS', 'REGIONS', 'NONDEFAULTRULES', 'BLOCKAGES'):
                skip(lines, path, words[0], number)
    for section in ('COMPONENTS', 'PINS', 'NETS', 'END DESIGN'):
        if section not in seen:
            raise Failure(f'{path}: no {section}')
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance != 'PIN' and instance not in design.components:
                raise Failure(f'{path}: net {unescape(net)} connects {unescape(instance)}, which is no component')
    return design


class Chains:
    def __init__(self, design, masters, prefix):
        self.design = design
        self.masters = masters
        self.prefix = prefix
        connected = sorted({design.components[i] for i in design.pin_nets if design.components[i] not in masters})
        if connected:
            raise Failure(f'no LEF view of {", ".join(connected[:5])}')
        self.holds = sorted(name for name in design.components if name.startswith(prefix))
        for name in self.holds:
            master = masters.get(design.components[name])
            if master is None or not master.is_buffer():
                raise Failure(f'{unescape(name)} ({design.components[name]}) is named as a hold buffer but is no buffer')

    def master(self, instance):
        return self.masters[self.design.components[instance]]

    def direction(self, instance, pin):
        if instance == 'PIN':
            if pin not in self.design.ports:
                raise Failure(f'net connects port {unescape(pin)}, which is not among the PINS')
            return 'OUTPUT' if self.design.ports[pin][1] == 'INPUT' else 'INPUT'
        return self.master(instance).pins.get(pin, '')

    def driver(self, net):
        drivers = [(i, p) for i, p in self.design.nets[net] if self.direction(i, p) in ('OUTPUT', 'INOUT')]
        if len(drivers) != 1:
            raise Failure(f'net {unescape(net)} has {len(drivers)} drivers')
        return drivers[0]

    def loads(self, net):
        return [(i, p) for i, p in self.design.nets[net] if self.direction(i, p) == 'INPUT']

    # a spare buffer's output is open, so no chain passes it
    def is_buffer(self, instance):
        return instance != 'PIN' and not instance.startswith('spare_') and self.master(instance).is_buffer()

    def is_hold(self, instance):
        return instance != 'PIN' and instance.startswith(self.prefix)

    def buffer_nets(self, instance):
        master = self.master(instance)
        nets = self.design.pin_nets.get(instance, {})
        input_net = nets.get(master.signal_pins('INPUT')[0])
        output_net = nets.get(master.signal_pins('OUTPUT')[0])
        if input_net is None or output_net is None:
            kind = 'hold buffer' if self.is_hold(instance) else 'buffer'
            raise Failure(f'{kind} {unescape(instance)} has an unconnected pin')
        return input_net, output_net

    # the first driver ahead of a hold buffer that is no buffer, and its net
    def root(self, instance):
        passed = {instance}
        net, _ = self.buffer_nets(instance)
        source, pin = self.driver(net)
        while self.is_buffer(source):
            if source in passed:
                raise Failure(f'hold buffer {unescape(instance)} lies in a loop of buffers')
            passed.add(source)
            net, _ = self.buffer_nets(source)
            source, pin = self.driver(net)
        return net, source, pin

    def root_kind(self, instance):
        if instance == 'PIN':
            return 'input port'
        master = self.master(instance)
        if master.is_ram():
            return 'RAM'
        if master.is_block():
            return 'partition'
        if master.is_register():
            return 'register'
        if master.kind.startswith('CORE TIE'):
            return 'tie'
        return 'logic'

    def end_kind(self, instance, pin):
        if instance == 'PIN':
            return 'output port'
        master = self.master(instance)
        if master.is_ram():
            return 'RAM pin'
        if master.is_block():
            return 'partition pin'
        if master.is_register():
            return {'SI': 'scan input', 'D': 'register data', 'SE': 'scan enable'}.get(pin, 'register ' + pin)
        if master.is_clock_gate():
            return 'clock gate enable'
        return 'logic'

    @staticmethod
    def classify(root, end):
        if end == 'scan input':
            return 'scan hop'
        if end == 'register data' and root == 'input port':
            return 'port register'
        if end == 'partition pin':
            return 'partition port'
        if end == 'RAM pin':
            return 'RAM pin'
        return f'other: {root} to {end}'

    # a record for each pin that a chain ends at; buffers of other names inside a chain are passed through
    def follow(self):
        ends = []
        buffer_class = defaultdict(set)
        reached = set()
        roots = {self.root(name) for name in self.holds}
        for net, source, source_pin in sorted(roots):
            kind = self.root_kind(source)
            root = 'port ' + unescape(source_pin) if source == 'PIN' else f'{unescape(source)}/{source_pin}'
            stack = [(net, [])]
            while stack:
                net, path = stack.pop()
                for load, pin in self.loads(net):
                    if self.is_buffer(load):
                        if load in path:
                            raise Failure(f'buffer {unescape(load)} lies in a loop of buffers')
                        _, output_net = self.buffer_nets(load)
                        stack.append((output_net, path + [load]))
                        continue
                    holds = [b for b in path if self.is_hold(b)]
                    if not holds:
                        continue
                    end = self.end_kind(load, pin)
                    name = self.classify(kind, end)
                    label = 'port ' + unescape(pin) if load == 'PIN' else f'{unescape(load)}/{pin}'
                    others = [b for b in path if not self.is_hold(b)]
                    ends.append(Chain(name, root, kind, label, end, holds, others))
                    for buffer in holds:
                        buffer_class[buffer].add(name)
                        reached.add(buffer)
        stranded = [name for name in self.holds if name not in reached]
        if stranded:
            raise Failure(f'{len(stranded)} hold buffers reach no pin, {unescape(stranded[0])} first')
        return ends, buffer_class

    def placed_cells(self):
        return sum(1 for master in self.design.components.values() if self.masters.get(master) is None
                   or not (self.masters[master].kind in PHYSICAL_CLASSES or self.masters[master].is_block()))


class Chain:
    def __init__(self, name, root, root_kind, end, end_kind, holds, others):
        self.name = name
        self.root = root
        self.root_kind = root_kind
        self.end = end
        self.end_kind = end_kind
        self.holds = holds
        self.others = others


def class_key(name):
    return (CLASS_ORDER.index(name) if name in CLASS_ORDER else len(CLASS_ORDER), name)


def prefix_of(name):
    return unescape(name).rstrip('0123456789') or 'numbered'


def summary(chains, ends, buffer_class):
    design = chains.design
    lines = [f'{design.name}: {len(chains.holds):,} hold buffers ({chains.prefix}*) among '
             f'{chains.placed_cells():,} placed standard cells, {len(ends):,} chain ends']
    by_class = defaultdict(list)
    for name, classes in buffer_class.items():
        label = 'shared: ' + ' + '.join(sorted(classes, key=class_key)) if len(classes) > 1 else next(iter(classes))
        by_class[label].append(name)
    ends_by_class = defaultdict(list)
    for chain in ends:
        ends_by_class[chain.name].append(chain)
    lines.append(f'{"class":<44} {"buffers":>7} {"ends":>6} {"length min/median/max":>21}  lengths  masters')
    for label in sorted(set(by_class) | set(ends_by_class), key=class_key):
        buffers = by_class.get(label, [])
        records = ends_by_class.get(label, [])
        lengths = [len(chain.holds) for chain in records]
        if lengths:
            spread = f'{min(lengths)}/{statistics.median(lengths):g}/{max(lengths)}'
            counts = ' '.join(f'{length}:{count}' for length, count in sorted(Counter(lengths).items()))
        else:
            spread = counts = '-'
        masters = Counter(design.components[name] for name in buffers)
        used = ', '.join(f'{master} {count}' for master, count in masters.most_common())
        lines.append(f'{label:<44} {len(buffers):>7} {len(records):>6} {spread:>21}  {counts}  {used or "-"}')
    inside = {buffer for chain in ends for buffer in chain.others}
    names = Counter(prefix_of(buffer) for buffer in inside)
    listed = ', '.join(f'{prefix}* {count}' for prefix, count in names.most_common()) or 'none'
    lines.append(f'buffers of other names inside hold chains: {listed}')
    return lines


# buffers of other names outside the chains that drive scan inputs alone, where hold padding would stand
def other_padding(chains, ends):
    design = chains.design
    inside = {buffer for chain in ends for buffer in chain.others}
    found = Counter()
    for instance, master_name in design.components.items():
        master = chains.masters.get(master_name)
        if master is None or not master.is_buffer() or chains.is_hold(instance) or instance in inside:
            continue
        output_net = design.pin_nets.get(instance, {}).get(master.signal_pins('OUTPUT')[0])
        if output_net is None:
            continue
        loads = chains.loads(output_net)
        if loads and all(i != 'PIN' and chains.master(i).is_register() and p == 'SI' for i, p in loads):
            found[prefix_of(instance)] += 1
    return found


def main():
    parser = argparse.ArgumentParser(description='hold buffer chains of a final DEF, classed by the pin each chain ends at')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', action='append', required=True, help='cell, macro and partition LEF files')
    parser.add_argument('--prefix', default='hold', help='instance name prefix of the hold repair')
    parser.add_argument('--max', type=int, help='fail when the level has more hold buffers than this')
    parser.add_argument('--table', help='write the class table to this file as well')
    parser.add_argument('--chains', help='write one line a chain end to this tab-separated file')
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        design = read_def(arguments.def_file)
        chains = Chains(design, masters, arguments.prefix)
        ends, buffer_class = chains.follow()
    except (Failure, OSError) as error:
        print(f'hold_chains: FAIL {error}')
        return 2

    lines = summary(chains, ends, buffer_class)
    padding = other_padding(chains, ends)
    listed = ', '.join(f'{name}* {count}' for name, count in padding.most_common()) or 'none'
    lines.append(f'buffers of other names outside the chains whose loads are scan inputs alone: {listed}')
    verdict = 0
    if arguments.max is not None:
        if len(chains.holds) > arguments.max:
            lines.append(f'FAIL {design.name} has {len(chains.holds)} hold buffers, more than {arguments.max}')
            verdict = 1
        else:
            lines.append(f'PASS {design.name} has {len(chains.holds)} hold buffers, at most {arguments.max}')
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if arguments.table:
        with open(arguments.table, 'w') as table:
            table.write(text)
    if arguments.chains:
        with open(arguments.chains, 'w') as listing:
            listing.write('class\troot\troot_kind\tend\tend_kind\tlength\tbuffers\tmasters\tother_buffers\n')
            for chain in sorted(ends, key=lambda chain: (class_key(chain.name), chain.end)):
                used = ','.join(design.components[b] for b in chain.holds)
                others = ','.join(unescape(b) for b in chain.others) or '-'
                listing.write(f'{chain.name}\t{chain.root}\t{chain.root_kind}\t{chain.end}\t{chain.end_kind}\t'
                              f'{len(chain.holds)}\t{",".join(unescape(b) for b in chain.holds)}\t{used}\t{others}\n')
    return verdict


if __name__ == '__main__':
    sys.exit(main())
