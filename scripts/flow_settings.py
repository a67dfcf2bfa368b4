#!/usr/bin/env python3
"""Settings of a level's layout configuration as make reads it, includes and later assignments taken in."""
import argparse
import os
import subprocess
import sys

PRINT_RULE = """.PHONY: print-settings
print-settings:
\t@$(foreach name,$(SETTINGS_NAMES),printf '%s=%s\\n' '$(name)' '$(strip $($(name)))';)
"""


def read_settings(config, names):
    """the named settings that the configuration gives a value; a missing one is left out"""
    # the calling make's own variables must not reach the configuration
    environment = {name: value for name, value in os.environ.items()
                   if name not in ('MAKEFLAGS', 'MFLAGS', 'MAKELEVEL', 'MAKEOVERRIDES')}
    command = ['make', '--no-print-directory', '-s', '-f', config, '-f', '-', 'print-settings',
               f'SETTINGS_NAMES={" ".join(names)}']
    result = subprocess.run(command, input=PRINT_RULE, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise ValueError(f'make cannot read {config}: {result.stderr.strip()[-300:]}')
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition('=')
        if name not in names:
            raise ValueError(f'unread line in the settings of {config}: {line}')
        if value:
            settings[name] = value
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--config', required=True)
    parser.add_argument('--pairs', action='store_true', help='print NAME=VALUE, as make takes settings')
    parser.add_argument('names', nargs='+')
    args = parser.parse_args()
    try:
        settings = read_settings(args.config, args.names)
    except (OSError, ValueError) as error:
        print(f'flow_settings: {error}', file=sys.stderr)
        return 1
    missing = [name for name in args.names if name not in settings]
    if missing:
        print(f'flow_settings: {args.config} sets no {" ".join(missing)}', file=sys.stderr)
        return 1
    print(' '.join(f'{name}={settings[name]}' if args.pairs else settings[name] for name in args.names))
    return 0


if __name__ == '__main__':
    sys.exit(main())
