#!/usr/bin/env python3
import argparse
import re
import sys

STANDARD_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')
SLVT_CELL = re.compile(r'_ASAP7_75t_SL$')
PHYSICAL_ONLY = re.compile(r'^(FILLER|DECAP|TAPCELL)')
KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1'}


class ReadError(Exception):
    pass


def read_def(path):
    masters = []
    declared = None
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                match = re.match(r'\s*COMPONENTS\s+(\d+)\s*;', line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.strip().startswith('END COMPONENTS'):
                break
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
            if match:
                masters.append(match.group(2))
    if declared is None:
        raise ReadError(f'{path}: no COMPONENTS section')
    if declared != len(masters):
        raise ReadError(f'{path}: COMPONENTS declares {declared}, {len(masters)} read')
    return masters


def read_verilog(path):
    with open(path) as source:
        text = re.sub(r'/\*.*?\*/', '', source.read(), flags=re.S)
    modules = re.findall(r'^\s*module\s+(\w+)', text, re.M)
    if len(modules) != 1:
        raise ReadError(f'{path}: {len(modules)} modules, a flat netlist has one')
    masters = []
    for statement in text.split(';'):
        match = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\(', statement)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def read_masters(path):
    masters = read_def(path) if path.endswith('.def') else read_verilog(path)
    if not masters:
        raise ReadError(f'{path}: no cells')
    return masters


def count(masters):
    cells = [m for m in masters if STANDARD_CELL.search(m) and not PHYSICAL_ONLY.match(m)]
    slvt = [m for m in cells if SLVT_CELL.search(m)]
    return len(cells), len(slvt)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True, metavar='NAME=FILE')
    parser.add_argument('--block', action='append', default=[], metavar='NAME=FILE')
    parser.add_argument('--limit', type=float, required=True, help='largest SLVT share, percent')
    args = parser.parse_args()

    levels = []
    try:
        top_name, top_file = args.top.split('=', 1)
        top_masters = read_masters(top_file)
        blocks = {}
        for entry in args.block:
            name, path = entry.split('=', 1)
            blocks[name] = (path, count(read_masters(path)))
    except (ReadError, OSError, ValueError) as error:
        print(f'vt_share: {error}')
        return 1

    unknown = sorted({m for m in top_masters if not STANDARD_CELL.search(m)} - set(blocks)
                     - {'fakeram_256x128', 'fakeregfile_128x64'})
    if unknown:
        print(f'vt_share: {top_file}: masters that are neither cells, RAMs nor given blocks: {" ".join(unknown)}')
        return 1

    for name, (path, (cells, slvt)) in blocks.items():
        copies = top_masters.count(name)
        if copies == 0:
            print(f'vt_share: {top_file} places no {name}')
            return 1
        levels.append((name, path, cells, slvt, copies))
    cells, slvt = count(top_masters)
    levels.insert(0, (top_name, top_file, cells, slvt, 1))

    all_cells = sum(level[2] * level[4] for level in levels)
    all_slvt = sum(level[3] * level[4] for level in levels)
    rows = [(name, copies, cells, slvt) for name, _, cells, slvt, copies in levels]
    rows.append(('all', 1, all_cells, all_slvt))

    failed = False
    print(f'{"level":<16} {"copies":>6} {"cells":>8} {"SLVT":>7} {"share":>7}  limit {args.limit:.0f}%')
    for name, copies, cells, slvt in rows:
        share = 100.0 * slvt / cells if cells else 100.0
        over = share > args.limit or cells == 0
        failed |= over
        print(f'{name:<16} {copies:>6} {cells:>8} {slvt:>7} {share:>6.1f}%  {"over" if over else "ok"}')
    for name, path, *_ in levels:
        print(f'{name}: {path}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
