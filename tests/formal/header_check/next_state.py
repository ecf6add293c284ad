#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# next_state.py  Register cut and next-state ports for the miter
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import json
import re
import sys

FLOPS = {'$dff'}
HELD = {'$adff', '$dffsr', '$aldff', '$dlatch', '$adlatch', '$dlatchsr', '$sr', '$ff'}
INTERNAL_SUFFIX = re.compile(r'\$_[A-Z0-9]+(_[A-Z0-9]+)*_$')
FLATTENED_FLOP = re.compile(r'^\$flatten\\(.*)\.\$(procdff|procdlatch)\$\d+$')


def normalize(name):
    name = name.lstrip('\\').replace('\\', '').replace('/', '.')
    return INTERNAL_SUFFIX.sub('', name)


def bit_names(module):
    """Public names of every bit, register style (name or name[index])."""
    names = {}
    for name, net in module['netnames'].items():
        if net.get('hide_name') or name.startswith('$'):
            continue
        bits = net['bits']
        offset = net.get('offset', 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if len(bits) == 1 and offset == 0:
                label = name
            elif net.get('upto'):
                label = f'{name}[{offset + len(bits) - 1 - position}]'
            else:
                label = f'{name}[{offset + position}]'
            names.setdefault(bit, []).append(normalize(label))
    return names


# ============================================================================
# Registers of one design
# ============================================================================
class Design:
    def __init__(self, path, top, netlist):
        with open(path) as file:
            self.modules = json.load(file)['modules']
        self.module = self.modules[top]
        self.netlist = netlist
        used = [bit for net in self.module['netnames'].values() for bit in net['bits']]
        used += [bit for cell in self.module['cells'].values()
                 for connection in cell['connections'].values() for bit in connection]
        self.next_bit = 1 + max((bit for bit in used if isinstance(bit, int)), default=1)
        self.inputs = {}
        self.nexts = {}
        self.registers = {}

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def add_cell(self, kind, parameters, connections, directions):
        self.next_bit += 1
        self.module['cells'][f'$encoding${self.next_bit}'] = {
            'hide_name': 1, 'type': kind, 'attributes': {},
            'parameters': {key: format(value, 'b') for key, value in parameters.items()},
            'port_directions': directions, 'connections': connections,
        }

    def equals(self, bits, code):
        """New bit that is high where bits (LSB first) hold the code (MSB first)."""
        result = self.new_bit()
        constant = [code[len(code) - 1 - position] for position in range(len(bits))]
        self.add_cell('$eq', {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': len(bits), 'B_WIDTH': len(bits), 'Y_WIDTH': 1},
                      {'A': list(bits), 'B': constant, 'Y': [result]},
                      {'A': 'input', 'B': 'input', 'Y': 'output'})
        return result

    def any_of(self, bits):
        result = self.new_bit()
        self.add_cell('$reduce_or', {'A_SIGNED': 0, 'A_WIDTH': len(bits), 'Y_WIDTH': 1},
                      {'A': list(bits), 'Y': [result]}, {'A': 'input', 'Y': 'output'})
        return result

    def check(self, kind, bit):
        self.add_cell(kind, {}, {'A': [bit], 'EN': ['1']}, {'A': 'input', 'EN': 'input'})

    def tie(self, ties):
        ports = self.module['ports']
        for port, value in ties.items():
            if port not in ports:
                continue
            bits = set(ports[port]['bits'])
            for cell in self.module['cells'].values():
                for pin, connection in cell['connections'].items():
                    cell['connections'][pin] = [value if bit in bits else bit for bit in connection]
            del ports[port]

    def register_name(self, cell_name, q_bit, position, width, names, known):
        if self.netlist:
            match = FLATTENED_FLOP.match(cell_name)
            if not match:
                sys.exit(f'flip-flop {cell_name} is not a flattened cell model')
            base = normalize(match.group(1))
            return base if width == 1 else f'{base}[{position}]'
        candidates = names.get(q_bit, [])
        for candidate in candidates:
            if candidate in known:
                return candidate
        if not candidates:
            return f'{cell_name}[{position}]'
        return sorted(candidates, key=lambda name: (name.count('.'), len(name), name))[0]

    def cut(self, known=frozenset()):
        """Every register becomes an input, and every $dff also a next-state net."""
        names = bit_names(self.module)
        cells = self.module['cells']
        for cell_name in list(cells):
            cell = cells[cell_name]
            kind = cell['type']
            if kind in FLOPS or kind in HELD:
                q = cell['connections']['Q']
                for position, bit in enumerate(q):
                    register = self.register_name(cell_name, bit, position, len(q), names, known)
                    if register in self.inputs:
                        sys.exit(f'register {register} named twice')
                    self.inputs['state:' + register] = [bit]
                    if kind in FLOPS:
                        polarity = int(str(cell['parameters'].get('CLK_POLARITY', '1')), 2)
                        data = cell['connections']['D'][position]
                        clock = cell['connections']['CLK'][0]
                        following = self.new_bit()
                        held, taken = (bit, data) if polarity else (data, bit)
                        cells[f'$next${register}'] = {
                            'hide_name': 1, 'type': '$mux',
                            'parameters': {'WIDTH': '1'},
                            'attributes': {},
                            'port_directions': {'A': 'input', 'B': 'input', 'S': 'input', 'Y': 'output'},
                            'connections': {'A': [held], 'B': [taken], 'S': [clock], 'Y': [following]},
                        }
                        self.nexts[register] = following
                    self.registers[register] = kind
                del cells[cell_name]
            elif not kind.startswith('$'):
                # Black boxes (the tiles) give free outputs, named by instance
                definition = self.modules.get(kind, {})
                directions = cell.get('port_directions') or {
                    port: value['direction'] for port, value in definition.get('ports', {}).items()}
                for pin, connection in cell['connections'].items():
                    if directions.get(pin) == 'output':
                        for position, bit in enumerate(connection):
                            if isinstance(bit, int):
                                label = normalize(f'{cell_name}.{pin}') + (f'[{position}]' if len(connection) > 1 else '')
                                self.inputs['box:' + label] = [bit]
                    elif pin not in directions:
                        sys.exit(f'cell {cell_name} of {kind} has pin {pin} without a direction')
                del cells[cell_name]

    def cone(self, outputs):
        """Input names in the transitive fan-in of the given bits."""
        drivers = {}
        for cell in self.module['cells'].values():
            directions = cell.get('port_directions', {})
            for pin, connection in cell['connections'].items():
                if directions.get(pin) == 'output':
                    for bit in connection:
                        if isinstance(bit, int):
                            drivers[bit] = cell
        sources = {bit[0]: name for name, bit in self.inputs.items()}
        for port, value in self.module['ports'].items():
            if value['direction'] == 'input':
                for position, bit in enumerate(value['bits']):
                    sources[bit] = f'{port}[{position}]' if len(value['bits']) > 1 else port
        seen = set()
        found = set()
        pending = list(outputs)
        while pending:
            bit = pending.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in sources:
                found.add(sources[bit])
                continue
            cell = drivers.get(bit)
            if cell is None:
                continue
            directions = cell.get('port_directions', {})
            for pin, connection in cell['connections'].items():
                if directions.get(pin) == 'input':
                    pending.extend(connection)
        return found

    def net_bits(self):
        """Bit of every public net name that survives the cut."""
        found = {}
        for bit, labels in bit_names(self.module).items():
            for label in labels:
                found.setdefault(label, bit)
        return found

    def emit(self, name, inputs, compared, points=None):
        ports = {}
        for port, value in self.module['ports'].items():
            if value['direction'] == 'input':
                ports[port] = value
        for port, bits in self.inputs.items():
            ports[port] = {'direction': 'input', 'bits': bits}
        for port in inputs:
            if port not in ports:
                ports[port] = {'direction': 'input', 'bits': [self.new_bit()]}
        for register in compared:
            ports['next:' + register] = {'direction': 'output', 'bits': [self.nexts[register]]}
        for point, bit in (points or {}).items():
            ports['net:' + point] = {'direction': 'output', 'bits': [bit]}
        module = dict(self.module)
        module['ports'] = {port: ports[port] for port in sorted(ports)}
        module['attributes'] = {}
        return {name: module}


# ============================================================================
# Recoded registers
# ============================================================================
def recode(gold, gate, register, pairs):
    """Gate register bits follow the RTL register's code through a table.

    The RTL's current code is assumed to be one of the table and its next
    code is asserted to be one, so the assumption holds in every cycle.
    The RTL's bits become the shared inputs, the netlist's bits are decoded
    from them, and each netlist bit's next value is compared with the
    decoded next code of the RTL.
    """
    gold_width = len(pairs[0][0])
    gate_width = len(pairs[0][1])
    gold_bits = [f'{register}[{position}]' for position in range(gold_width)]
    gate_bits = [f'{register}[{position}]' for position in range(gate_width)]
    for name in gold_bits:
        if name not in gold.nexts:
            sys.exit(f'{name} is not an RTL register of {gold_width} bits')
    for name in gate_bits:
        if name not in gate.nexts:
            sys.exit(f'{name} is not a netlist register of {gate_width} bits')

    codes = [gold.inputs.pop('state:' + name)[0] for name in gold_bits]
    following = [gold.nexts.pop(name) for name in gold_bits]
    for position, name in enumerate(gold_bits):
        gold.inputs[f'code:{name}'] = [codes[position]]
    gold.check('$assume', gold.any_of([gold.equals(codes, old) for old, _new in pairs]))
    gold.check('$assert', gold.any_of([gold.equals(following, old) for old, _new in pairs]))
    for position, name in enumerate(gate_bits):
        ones = [old for old, new in pairs if new[gate_width - 1 - position] == '1']
        gold.nexts[name] = gold.any_of([gold.equals(following, old) for old in ones]) if ones else None
        if gold.nexts[name] is None:
            sys.exit(f'{name}: no code of the table sets it')
        gold.registers[name] = 'recoded'

    shared = []
    for position, name in enumerate(gold_bits):
        bit = gate.new_bit()
        gate.inputs[f'code:{name}'] = [bit]
        shared.append(bit)
    for position, name in enumerate(gate_bits):
        ones = [old for old, new in pairs if new[gate_width - 1 - position] == '1']
        decoded = gate.any_of([gate.equals(shared, old) for old in ones])
        state = gate.inputs.pop('state:' + name)[0]
        gate.add_cell('$pos', {'A_SIGNED': 0, 'A_WIDTH': 1, 'Y_WIDTH': 1},
                      {'A': [decoded], 'Y': [state]}, {'A': 'input', 'Y': 'output'})


# Merged registers
# ============================================================================
def merge(gold, merged, kept):
    """The RTL register merged reads as kept, as in the netlist.

    Both must have the same next value whenever they hold the same value, so
    that, with equal reset values, they stay equal. That is asserted.
    """
    for name in (merged, kept):
        if 'state:' + name not in gold.inputs or name not in gold.nexts:
            sys.exit(f'{name} is not an RTL register')
    bit = gold.inputs.pop('state:' + merged)[0]
    gold.add_cell('$pos', {'A_SIGNED': 0, 'A_WIDTH': 1, 'Y_WIDTH': 1},
                  {'A': [gold.inputs['state:' + kept][0]], 'Y': [bit]}, {'A': 'input', 'Y': 'output'})
    same = gold.new_bit()
    gold.add_cell('$eq', {'A_SIGNED': 0, 'B_SIGNED': 0, 'A_WIDTH': 1, 'B_WIDTH': 1, 'Y_WIDTH': 1},
                  {'A': [gold.nexts[merged]], 'B': [gold.nexts[kept]], 'Y': [same]},
                  {'A': 'input', 'B': 'input', 'Y': 'output'})
    gold.check('$assert', same)


# ============================================================================
# Matching and miter halves
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description='Cuts both designs at their registers for a next-state miter.')
    parser.add_argument('--gold', required=True, help='RTL, flattened, as Yosys JSON')
    parser.add_argument('--gate', required=True, help='netlist with cell models, flattened, as Yosys JSON')
    parser.add_argument('--top', required=True)
    parser.add_argument('--compare', nargs='+', required=True, help='RTL register names, * allowed')
    parser.add_argument('--nets', nargs='*', default=[], help='RTL net names, * allowed, compared where the netlist keeps them')
    parser.add_argument('--encoding', nargs='*', default=[],
                        help='REGISTER=RTL>NETLIST,... with codes MSB first, for a recoded state register')
    parser.add_argument('--same', nargs='*', default=[],
                        help='MERGED=KEPT, an RTL register that synthesis merged into another of equal value')
    parser.add_argument('--tie', nargs='*', default=[], help='PORT=0 or PORT=1')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    arguments = parser.parse_args()

    ties = {}
    for item in arguments.tie:
        port, value = item.split('=')
        ties[port] = value

    gate = Design(arguments.gate, arguments.top, netlist=True)
    gate.tie(ties)
    gate.cut()
    gold = Design(arguments.gold, arguments.top, netlist=False)
    gold.tie(ties)
    gold.cut(known=set(gate.registers))
    for item in arguments.encoding:
        register, table = item.split('=')
        recode(gold, gate, register, [tuple(pair.split('>')) for pair in table.split(',')])
    for item in arguments.same:
        merge(gold, *item.split('='))

    compared = sorted(register for register in gold.nexts
                      if any(fnmatch.fnmatchcase(register, pattern) for pattern in arguments.compare))
    problems = []
    for pattern in arguments.compare:
        if not any(fnmatch.fnmatchcase(register, pattern) for register in compared):
            problems.append(f'no RTL register matches {pattern}')
    for register in compared:
        if register not in gate.nexts:
            problems.append(f'{register} has no flip-flop of that name in the netlist')

    # Nets between registers, where the netlist kept the name of one of the
    # bit's RTL aliases
    gold_points = {}
    gate_points = {}
    if arguments.nets:
        gold_nets = bit_names(gold.module)
        gate_nets = gate.net_bits()
        for bit, labels in gold_nets.items():
            if not any(fnmatch.fnmatchcase(label, pattern) for label in labels for pattern in arguments.nets):
                continue
            name = sorted(label for label in labels
                          if any(fnmatch.fnmatchcase(label, pattern) for pattern in arguments.nets))[0]
            kept = [label for label in labels if label in gate_nets]
            if not kept:
                problems.append(f'net {name} has no net of any of its names in the netlist')
                continue
            gold_points[name] = bit
            gate_points[name] = gate_nets[kept[0]]
        for pattern in arguments.nets:
            if not any(fnmatch.fnmatchcase(name, pattern) for name in gold_points):
                problems.append(f'no RTL net matches {pattern}')

    # A name read on one side only is a free value that the other side
    # cannot follow. The cone is taken over whole cells, so it is listed
    # for diagnosis and the proof decides.
    lines = []
    notes = []
    for register in compared:
        if register not in gate.nexts:
            continue
        gold_support = gold.cone([gold.nexts[register]])
        gate_support = gate.cone([gate.nexts[register]])
        gold_names = set(gold.inputs) | set(gold.module['ports'])
        gate_names = set(gate.inputs) | set(gate.module['ports'])
        for name in sorted(gate_support):
            base = name.split('[')[0] if not name.startswith(('state:', 'box:', 'code:')) else name
            if base not in gold_names:
                notes.append(f'{register}: the netlist reads {name}, which the RTL has not')
        for name in sorted(gold_support):
            base = name.split('[')[0] if not name.startswith(('state:', 'box:', 'code:')) else name
            if base not in gate_names:
                notes.append(f'{register}: the RTL reads {name}, which the netlist has not')
        lines.append(f'{register:60s} {gold.registers[register]:6s} {len(gold_support):4d} {len(gate_support):4d}')

    with open(arguments.report, 'w') as file:
        file.write(f'{"Register":60s} {"Cell":6s} {"RTL":>4s} {"Net":>4s}\n')
        file.write('\n'.join(lines) + '\n')
        for point in sorted(gold_points):
            file.write(f'{point:60s} {"net":6s}\n')
        file.write(f'\n{len(compared)} registers and {len(gold_points)} nets compared, {len(gold.inputs)} RTL '
                   f'and {len(gate.inputs)} netlist registers and box outputs cut\n')
        for note in notes:
            file.write(f'NOTE  {note}\n')
        for problem in problems:
            file.write(f'ERROR {problem}\n')
    if problems:
        for problem in problems[:40]:
            print(f'ERROR {problem}', file=sys.stderr)
        sys.exit(f'{len(problems)} matching errors, see {arguments.report}')

    inputs = (set(gold.inputs) | set(gate.inputs)
              | {port for port, value in gold.module['ports'].items() if value['direction'] == 'input'}
              | {port for port, value in gate.module['ports'].items() if value['direction'] == 'input'})
    modules = {}
    modules.update(gold.emit('gold', inputs, compared, gold_points))
    modules.update(gate.emit('gate', inputs, compared, gate_points))
    with open(arguments.out, 'w') as file:
        json.dump({'creator': 'next_state.py', 'modules': modules}, file)
    print(f'{len(compared)} next-state functions and {len(gold_points)} nets to compare')


if __name__ == '__main__':
    main()
