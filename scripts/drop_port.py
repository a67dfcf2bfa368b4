#!/usr/bin/env python3
import argparse
import re
import sys


def drop_port(text, module, port):
    start = re.search(r'^\s*module\s+' + re.escape(module) + r'\s*\(', text, re.M)
    if not start:
        sys.exit(f'drop_port: module {module} not found')
    header_end = text.index(');', start.end())
    header = text[start.end():header_end]
    names = [name.strip() for name in header.split(',')]
    if port not in names:
        sys.exit(f'drop_port: {module} has no port {port}')
    names.remove(port)
    text = text[:start.end()] + ', '.join(names) + text[header_end:]

    body_end = text.index('endmodule', start.end())
    body = text[start.end():body_end]
    declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
    body, count = declaration.subn(lambda m: m.group(1) + 'wire' + m.group(2) + port + ';', body)
    if count != 1:
        sys.exit(f'drop_port: {count} output declarations of {port} in {module}')
    return text[:start.end()] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--module', required=True)
    parser.add_argument('--port', required=True)
    parser.add_argument('netlist')
    parser.add_argument('output')
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, 'w') as target:
        target.write(drop_port(text, args.module, args.port))


if __name__ == '__main__':
    main()
