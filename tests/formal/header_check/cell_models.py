#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py  Verilog models of standard cells from Liberty
# ----------------------------------------------------------------------------
import argparse
import gzip
import re
import sys

# ============================================================================
# Liberty reading
# ============================================================================
GROUP_START = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')


def open_liberty(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def braces(line):
    # Quoted strings never hold braces in the kit's files, but tables may.
    text = re.sub(r'"[^"]*"', '', line)
    return text.count('{') - text.count('}')


def read_cells(path):
    """Returns {cell: {'pins': [(name, direction, function)], 'groups': [...], 'attributes': {}}}."""
    cells = {}
    stack = []
    cell = None
    with open_liberty(path) as file:
        for line in file:
            match = GROUP_START.match(line)
            if match:
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                depth = len(stack)
                if kind == 'cell' and depth == 1:
                    cell = {'pins': [], 'groups': [], 'attributes': {}}
                    cells[argument] = cell
                    stack.append(('cell', argument))
                elif cell is not None and depth == 2 and kind in ('pin', 'ff', 'latch', 'statetable'):
                    entry = {'kind': kind, 'argument': argument, 'attributes': {}}
                    if kind == 'pin':
                        cell['pins'].append(entry)
                    else:
                        cell['groups'].append(entry)
                    stack.append((kind, entry))
                else:
                    stack.append((kind, None))
                closing = braces(line) - 1
                while closing < 0 and stack:
                    stack.pop()
                    closing += 1
                continue

            if stack:
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip('"')
                    kind, entry = stack[-1]
                    if kind == 'cell' and len(stack) == 2:
                        cell['attributes'][key] = value
                    elif entry is not None and len(stack) == 3:
                        entry['attributes'][key] = value

            for _ in range(-braces(line)):
                if stack:
                    kind, _entry = stack.pop()
                    if kind == 'cell':
                        cell = None
    return cells


# ============================================================================
# Boolean functions
# ============================================================================
def expression(text, names):
    """Liberty function to a Verilog expression over the given names."""
    text = text.strip()
    if text in ('0', '1'):
        return "1'b" + text
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']|[01]|\S", text)
    out = []
    for token in tokens:
        if token == '!':
            out.append('~')
        elif token in ('*', '&'):
            out.append('&')
        elif token in ('+', '|'):
            out.append('|')
        elif token == '^':
            out.append('^')
        elif token in ('(', ')'):
            out.append(token)
        elif token in ('0', '1'):
            out.append("1'b" + token)
        elif token in names:
            out.append(token)
        else:
            raise ValueError(f'unknown term {token!r} in {text!r}')
    return ' '.join(out).replace('( ', '(').replace(' )', ')').replace('~ ', '~')


def follows_inverse(text, inputs):
    """True where the state takes the inverse of the data pin, with every other pin low."""
    data = 'D' if 'D' in inputs else None
    if data is None:
        return False
    values = []
    for level in (0, 1):
        scope = {pin: (level if pin == data else 0) for pin in inputs}
        python = expression(text, inputs).replace("1'b", '')
        python = python.replace('~', ' not ').replace('&', ' and ').replace('|', ' or ').replace('^', ' != ')
        values.append(int(bool(eval(python, {}, scope))))
    return values == [1, 0]


# ============================================================================
# Models
# ============================================================================
def model(name, cell):
    pins = [pin for pin in cell['pins'] if pin['attributes'].get('direction') in ('input', 'output')]
    inputs = [pin['argument'] for pin in pins if pin['attributes']['direction'] == 'input']
    outputs = [pin for pin in pins if pin['attributes']['direction'] == 'output']
    ports = inputs + [pin['argument'] for pin in outputs]
    lines = [f'module {name} ({", ".join(ports)});']
    lines += [f'  input {pin};' for pin in inputs]
    lines += [f'  output {pin["argument"]};' for pin in outputs]

    body = []
    gating = cell['attributes'].get('clock_gating_integrated_cell', '')

    # Integrated clock gate
    # The clock is taken as a level that enables the registers behind it,
    # so the gate passes it while its enable or test pin is high. The latch
    # holds the value that both pins had before the rising edge, which is
    # what a register enable samples at that edge.
    if gating:
        if not gating.startswith('latch_posedge'):
            raise ValueError(f'{name}: clock gate kind {gating} has no model')
        roles = {}
        for pin in cell['pins']:
            for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin', 'clock_gate_out_pin'):
                if pin['attributes'].get(role) == 'true':
                    roles[role] = pin['argument']
        enable = roles['clock_gate_enable_pin']
        if 'clock_gate_test_pin' in roles:
            enable = f'({enable} | {roles["clock_gate_test_pin"]})'
        body.append(f'  assign {roles["clock_gate_out_pin"]} = {roles["clock_gate_clock_pin"]} & {enable};')
        return '\n'.join(lines + body + ['endmodule', ''])

    # Flip-flops and latches
    # The kit's flops store the inverse of D (IQN), and synthesis maps a
    # register onto one with D taken straight, so the reg of each model is
    # the variable that follows D, and the other is its inverse.
    names = set(inputs)
    for group in cell['groups']:
        if group['kind'] == 'statetable':
            raise ValueError(f'{name}: state table without a clock gate kind')
        names |= {part.strip() for part in group['argument'].split(',')}

    for group in cell['groups']:
        state, inverse = [part.strip() for part in group['argument'].split(',')]
        attributes = group['attributes']
        data = attributes['next_state'] if group['kind'] == 'ff' else attributes['data_in']
        inverted = follows_inverse(data, inputs)
        stored, other = (inverse, state) if inverted else (state, inverse)
        body.append(f'  reg {stored};')
        body.append(f'  wire {other} = ~{stored};')

        following = expression(data, names)
        if inverted:
            following = f'~({following})'
        if group['kind'] == 'ff':
            clock = attributes['clocked_on'].strip()
            edge = 'negedge' if clock.startswith('!') else 'posedge'
            clock = clock.lstrip('!').strip()
            events = [f'{edge} {clock}']
            branches = []
            for control, value in (('clear', 0), ('preset', 1)):
                if control in attributes:
                    body.append(f'  wire {state}_{control} = {expression(attributes[control], names)};')
                    events.append(f'posedge {state}_{control}')
                    level = value ^ inverted
                    branches.append(f"if ({state}_{control}) {stored} <= 1'b{level};")
            branches.append(f'{stored} <= {following};')
            body.append(f'  always @({" or ".join(events)}) ' + ' else '.join(branches))
        else:
            enable = expression(attributes['enable'], names)
            body.append(f'  always @* if ({enable}) {stored} = {following};')

    for pin in outputs:
        function = pin['attributes'].get('function')
        if function is None:
            raise ValueError(f'{name}: output {pin["argument"]} has no function')
        body.append(f'  assign {pin["argument"]} = {expression(function, names)};')

    return '\n'.join(lines + body + ['endmodule', ''])


def main():
    parser = argparse.ArgumentParser(description='Writes a Verilog model of every cell of the Liberty files.')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    written = {}
    for path in arguments.liberty:
        for name, cell in read_cells(path).items():
            if name not in written:
                written[name] = model(name, cell)
    if not written:
        sys.exit('no cell read')

    with open(arguments.out, 'w') as file:
        file.write('// Generated by cell_models.py from the Liberty files:\n')
        for path in arguments.liberty:
            file.write(f'//   {path}\n')
        file.write('\n'.join(written[name] for name in sorted(written)))
    print(f'{len(written)} cell models written to {arguments.out}')


if __name__ == '__main__':
    main()
