#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flip_gate.py  Swaps one XOR for an XNOR in a netlist
# ----------------------------------------------------------------------------
import argparse
import re
import sys

MODULE = re.compile(r'^\s*module\s+(\\\S+|\w+)')
GATE = re.compile(r'^(\s*)(X(?:N)?OR2(x\w+)_ASAP7_75t_\w+)(\s+)(\\\S+|\w+)(\s*\()')


def path_of(module):
    # Yosys names a kept module after its instance, as in
    # csirx_header_check$csirx.u_link.u_align.u_header_check0
    name = module.lstrip('\\')
    if '$' not in name:
        return ''
    return name.split('$', 1)[1].split('.', 1)[1] + '.' if '.' in name.split('$', 1)[1] else ''


def normalize(name):
    return name.lstrip('\\').replace('\\', '').replace('/', '.')


def main():
    parser = argparse.ArgumentParser(description='Swaps the first XOR or XNOR under an instance path.')
    parser.add_argument('netlist')
    parser.add_argument('--under', required=True, help='instance path, dots between levels')
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        lines = file.readlines()

    module = ''
    for number, line in enumerate(lines):
        match = MODULE.match(line)
        if match:
            module = match.group(1)
            continue
        match = GATE.match(line)
        if not match:
            continue
        instance = path_of(module) + normalize(match.group(5))
        if not instance.startswith(arguments.under + '.'):
            continue
        master = match.group(2)
        if master.startswith('XNOR'):
            swapped = 'XOR' + master[4:]
        else:
            swapped = 'XNOR' + master[3:]
        lines[number] = line[:match.start(2)] + swapped + line[match.end(2):]
        with open(arguments.netlist, 'w') as file:
            file.writelines(lines)
        print(f'{instance}: {master} replaced by {swapped} (line {number + 1})')
        return

    sys.exit(f'no XOR or XNOR cell under {arguments.under}')


if __name__ == '__main__':
    main()
