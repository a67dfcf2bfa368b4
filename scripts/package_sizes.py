#!/usr/bin/env python3
"""Sizes of the package (NUM_BANKS, SCAN_CHAINS and the like) under the defines of a level's design file."""
import argparse
import json
import re
import sys


def parse_defines(entries):
    defines = {}
    for entry in entries:
        name, _, value = entry.partition('=')
        defines[name] = value or '1'
    return defines


def design_defines(path):
    with open(path) as source:
        defines = json.load(source).get('defines', {})
    return {name: str(value) for name, value in defines.items()}


class Package:
    def __init__(self, path, defines):
        with open(path) as source:
            text = re.sub(r'//[^\n]*', '', source.read())
        self.path = path
        # a define given to the compile wins over the package's guarded default
        self.macros = dict(re.findall(r'^\s*`define\s+(\w+)\s+(\S+)\s*$', text, re.M))
        self.macros.update(defines)
        self.expressions = {name: expression.strip()
                            for name, expression in re.findall(r'localparam\s+int\s+(\w+)\s*=\s*([^;]+);', text)}
        self.values = {}

    def value(self, name):
        if name not in self.values:
            if name not in self.expressions:
                raise ValueError(f'{self.path}: no localparam int {name}')
            self.values[name] = self.evaluate(name, self.expressions[name])
        return self.values[name]

    def term(self, name, word):
        word = word.strip()
        if re.fullmatch(r'\d+', word):
            return int(word)
        if re.fullmatch(r'`\w+', word):
            if word[1:] not in self.macros:
                raise ValueError(f'{self.path}: {name} uses {word}, which nothing defines')
            return self.term(name, self.macros[word[1:]])
        if re.fullmatch(r'\w+', word):
            return self.value(word)
        raise ValueError(f'{self.path}: cannot read {name} = {self.expressions[name]}')

    # only the forms that the package uses: a number, a name, a product and a choice on one equality
    def evaluate(self, name, expression):
        choice = re.fullmatch(r'(.+?)==(.+?)\?(.+?):(.+)', expression)
        if choice:
            left, right, chosen, other = choice.groups()
            return self.term(name, chosen if self.term(name, left) == self.term(name, right) else other)
        product = re.fullmatch(r'([^*]+)\*([^*]+)', expression)
        if product:
            return self.term(name, product.group(1)) * self.term(name, product.group(2))
        return self.term(name, expression)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--package')
    parser.add_argument('--design', help="a level's design file, whose defines apply")
    parser.add_argument('--define', action='append', default=[], metavar='NAME=VALUE')
    parser.add_argument('--defines', action='store_true', help='print the defines as NAME=VALUE, not sizes')
    parser.add_argument('names', nargs='*')
    args = parser.parse_args()

    try:
        defines = design_defines(args.design) if args.design else {}
        defines.update(parse_defines(args.define))
        if args.defines:
            print(' '.join(f'{name}={value}' for name, value in defines.items()))
            return 0
        if not args.names or not args.package:
            parser.error('sizes are read with --package and a name')
        package = Package(args.package, defines)
        print(' '.join(str(package.value(name)) for name in args.names))
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f'package_sizes: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
