#!/usr/bin/env python3
"""Functional ECO cones: compare two synthesized netlists and plan the layout patch.

Usage: eco_cones.py --before A.v --after B.v --layout LAYOUT.v --liberty CELLS.lib --out PATCH.tcl

Registers are matched by name. A register of the new netlist whose inputs differ in
function from the old netlist's register, or that is new, is a changed register. Its fan-in
cone is copied from the new netlist, and every net of that cone whose function the layout
already holds is taken from the layout instead of being built again. Where one input of a
layout gate in front of a changed register can take a net of the new cone and so give the new
function, that gate stays and only its input moves.

Functions are compared by random simulation from registers, ports and constants, so that
synthesis may build the unchanged logic differently. The equivalence check proves the result.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict


# Liberty: directions and functions of the cells' pins
def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = -1
    group = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    attribute = re.compile(r'^\s*(direction|function|clock_gating_integrated_cell)\s*:\s*"?([^";]*)"?\s*;')
    with open(path) as source:
        for line in source:
            found = group.match(line)
            if found:
                kind, name = found.groups()
                if kind == 'cell':
                    cell = {'pins': {}, 'functions': {}, 'state': False}
                    cells[name] = cell
                    cell_depth = depth
                elif kind in ('pin', 'bus') and cell is not None:
                    pin = name
                    pin_depth = depth
                elif cell is not None:
                    cell['state'] = True
            else:
                found = attribute.match(line)
                if found and cell is not None:
                    key, value = found.groups()
                    if key == 'clock_gating_integrated_cell':
                        cell['state'] = True
                    elif pin is not None and key == 'direction':
                        cell['pins'][pin] = value.strip()
                    elif pin is not None and key == 'function':
                        cell['functions'][pin] = value.strip()
            depth += line.count('{') - line.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    # A cell with an output of no function (a macro) is a boundary, like a register
    for cell in cells.values():
        if any(direction == 'output' and pin not in cell['functions'] for pin, direction in cell['pins'].items()):
            cell['state'] = True
    return cells


# Netlist: one flat module of cell instances
def clean_name(text):
    """Net or cell name as the layout database holds it: an escaped name keeps its brackets escaped."""
    text = text.strip()
    if text.startswith('\\'):
        return text[1:].strip().replace('[', '\\[').replace(']', '\\]')
    return text


class Netlist:
    def __init__(self, path, cells):
        self.insts = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.cells = cells
        with open(path) as source:
            text = source.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        body = text[text.index(';') + 1:]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or statement.startswith('endmodule'):
                continue
            words = statement.split(None, 1)
            if words[0] in ('wire', 'output', 'inout'):
                continue
            if words[0] == 'input':
                self.read_ports(words[1])
                continue
            if words[0] == 'assign':
                left, right = words[1].split('=', 1)
                self.alias(clean_name(left), clean_name(right))
                continue
            self.read_instance(statement)

    def read_ports(self, text):
        found = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', text)
        if found:
            high, low, names = int(found.group(1)), int(found.group(2)), found.group(3)
            for name in names.split(','):
                for bit in range(min(high, low), max(high, low) + 1):
                    self.inputs.add(f'{name.strip()}[{bit}]')
        else:
            for name in text.split(','):
                self.inputs.add(clean_name(name))

    def alias(self, port, net):
        self.loads[net].append(('@port', port))

    def read_instance(self, statement):
        found = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not found:
            raise SystemExit(f'eco_cones: cannot read statement: {statement[:120]}')
        master, name, pins = found.group(1), clean_name(found.group(2)), found.group(3)
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)', pins):
            if net.startswith('{'):
                parts = [clean_name(part) for part in net.strip('{} \n').split(',')]
                for index, part in enumerate(parts):
                    connections[f'{pin}[{len(parts) - 1 - index}]'] = part
            elif clean_name(net):
                connections[pin] = clean_name(net)
        self.insts[name] = (master, connections)
        for pin, net in connections.items():
            if pin_direction(self.cells, master, pin) == 'output':
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def is_state(self, name):
        master = self.insts[name][0]
        return master not in self.cells or self.cells[master]['state']


def pin_direction(cells, master, pin):
    pins = cells.get(master, {}).get('pins', {})
    return pins.get(pin, pins.get(pin.split('[')[0], 'unknown'))


def register_key(name):
    """Register name without the synthesis suffix, which follows its enable and reset."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


class Simulator:
    """Random simulation shared by several netlists: a net's vector of values stands for its function.

    Every register output, port and constant gets the same vector in each netlist. A third of the
    patterns draw ones with probability 1/2, a third with 1/8 and a third with 7/8, so that wide
    decoders and rare enables are exercised too. A few thousand patterns are not enough: two
    differently built adders' carries part only where about eight bits in a row propagate, which
    3,072 patterns left unseen, so that a ripple carry was taken for a carry-select's.
    """

    def __init__(self, cells, patterns=65536):
        self.cells = cells
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.sources = {}
        self.functions = {}

    def source(self, key):
        if key not in self.sources:
            generator = random.Random(hashlib.sha256(repr(key).encode()).digest())
            third = self.patterns // 3
            last = self.patterns - 2 * third
            draw = generator.getrandbits
            even = draw(third)
            sparse = draw(third) & draw(third) & draw(third)
            dense = draw(last) | draw(last) | draw(last)
            self.sources[key] = even | (sparse << third) | (dense << (2 * third))
        return self.sources[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.cells[master]['functions'].get(pin)
            if text is None:
                raise SystemExit(f'eco_cones: pin {pin} of {master} has no function')
            expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
            names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
            self.functions[key] = (names, compile(expression, master, 'eval'))
        return self.functions[key]

    def vectors(self, netlist, nets=None, memo=None):
        memo = {} if memo is None else memo
        sys.setrecursionlimit(200000)

        def visit(net):
            if net not in memo:
                memo[net] = self.value(netlist, net, visit)
            return memo[net]

        for net in (nets if nets is not None else list(netlist.driver) + list(netlist.inputs)):
            visit(net)
        return memo

    def value(self, netlist, net, visit):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        if net in netlist.inputs or net not in netlist.driver:
            return self.source(('port', net))
        inst, pin = netlist.driver[net]
        master, connections = netlist.insts[inst]
        if netlist.is_state(inst):
            if pin == 'Q_N':
                return ~self.source(('state', register_key(inst), 'Q')) & self.mask
            return self.source(('state', register_key(inst), pin))
        names, code = self.function(master, pin)
        values = {}
        for name in names:
            if name not in connections:
                raise SystemExit(f'eco_cones: input {name} of {inst} is open')
            values[name] = visit(connections[name])
        if not names:
            return eval(code) & self.mask
        return eval(code, {}, values) & self.mask


def fan_in(netlist, net, stop):
    """Combinational cells behind a net, back to state, ports and the nets in stop."""
    cells = []
    seen = set()
    todo = [net]
    while todo:
        current = todo.pop()
        if current in stop or current not in netlist.driver:
            continue
        inst, _ = netlist.driver[current]
        if inst in seen or netlist.is_state(inst):
            continue
        seen.add(inst)
        cells.append(inst)
        master, connections = netlist.insts[inst]
        for pin, other in connections.items():
            if pin_direction(netlist.cells, master, pin) == 'input':
                todo.append(other)
    return cells


def tcl_word(text):
    return '{' + text + '}'


def tcl_list(items):
    return ' '.join(tcl_word(item) if isinstance(item, str) else '{' + tcl_list(item) + '}' for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--layout', required=True)
    parser.add_argument('--liberty', required=True, action='append')
    parser.add_argument('--out', required=True)
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--candidates', type=int, default=5000)
    parser.add_argument('--inverter', default='sg13g2_inv_1')
    parser.add_argument('--antenna', default='sg13g2_antennanp')
    parser.add_argument('--depth', type=int, default=3)
    parser.add_argument('--reassociate', type=int, default=0,
                        help='levels by which a deep XOR input must lie below the others to be joined last (0: never)')
    parser.add_argument('--xor', default='sg13g2_xor2_1')
    parser.add_argument('--xnor', default='sg13g2_xnor2_1')
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    print(f'eco_cones: {len(cells)} cells in the Liberty files')
    before = Netlist(arguments.before, cells)
    after = Netlist(arguments.after, cells)
    layout = Netlist(arguments.layout, cells)
    for label, netlist in (('old', before), ('new', after), ('layout', layout)):
        unknown = sorted({master for master, _ in netlist.insts.values() if master not in cells})
        if unknown:
            raise SystemExit(f'eco_cones: the {label} netlist has cells without Liberty: {unknown[:5]}')
        print(f'eco_cones: {label} netlist has {len(netlist.insts)} cells')

    simulator = Simulator(cells)
    before_sigs = simulator.vectors(before)
    after_sigs = simulator.vectors(after)

    def sig_of(netlist, sigs, net):
        if net not in sigs:
            simulator.vectors(netlist, [net], sigs)
        return sigs[net]

    def inputs_of(netlist, name):
        master, connections = netlist.insts[name]
        return {p: n for p, n in connections.items() if pin_direction(cells, master, p) == 'input'}

    # Registers of the new netlist whose inputs differ in function, or that are new
    before_registers = {register_key(n): n for n in before.insts if before.is_state(n)}
    after_registers = {register_key(n): n for n in after.insts if after.is_state(n)}
    changed = []
    changed_pins = {}
    added = set()
    for key, name in sorted(after_registers.items()):
        if key not in before_registers:
            added.add(name)
            changed.append(name)
            changed_pins[name] = sorted(inputs_of(after, name))
            continue
        old_inputs = inputs_of(before, before_registers[key])
        pins = [pin for pin, net in sorted(inputs_of(after, name).items())
                if pin not in old_inputs or sig_of(before, before_sigs, old_inputs[pin]) != sig_of(after, after_sigs, net)]
        if pins:
            changed.append(name)
            changed_pins[name] = pins
    removed = sorted(set(before_registers) - set(after_registers))
    print(f'eco_cones: {len(changed)} registers with changed fan-in, {len(added)} of them new, '
          f'{len(removed)} registers gone')
    if removed:
        raise SystemExit(f'eco_cones: registers removed by the new RTL are not handled: {removed[:5]}')

    # Functions that the layout already holds
    # A vector with few ones or few zeros may stand for several functions, so such nets are built again
    layout_sigs = simulator.vectors(layout)
    holders = defaultdict(list)
    least = simulator.patterns // 64
    for net, sig in layout_sigs.items():
        ones = bin(sig).count('1')
        if least <= ones <= simulator.patterns - least and (net in layout.driver or net in layout.inputs):
            holders[sig].append(net)
    layout_registers = {register_key(n): n for n in layout.insts if layout.is_state(n)}

    # Copy each changed register's cone, stopping at nets whose function the layout holds
    nets = {}
    created = []
    owner = ['']

    def need(net):
        if net in nets:
            return nets[net]
        if net in after.inputs:
            nets[net] = ['layout', [net]]
            return nets[net]
        if net not in after.driver:
            raise SystemExit(f'eco_cones: net {net} of the new cone has no driver')
        inst, pin = after.driver[net]
        if after.is_state(inst):
            if inst in added:
                nets[net] = ['new', f'{arguments.prefix}_net_{len(nets)}']
                return nets[net]
            key = register_key(inst)
            if key not in layout_registers:
                raise SystemExit(f'eco_cones: register {inst} is not in the layout')
            layout_net = layout.insts[layout_registers[key]][1].get(pin)
            if layout_net is None:
                raise SystemExit(f'eco_cones: pin {pin} of {layout_registers[key]} is open in the layout')
            nets[net] = ['layout', [layout_net]]
            return nets[net]
        sig = sig_of(after, after_sigs, net)
        if sig in holders:
            nets[net] = ['layout', holders[sig][:arguments.candidates]]
            return nets[net]
        nets[net] = ['new', f'{arguments.prefix}_net_{len(nets)}']
        complement = ~sig & simulator.mask
        if complement in holders:
            created.append([f'{arguments.prefix}_cell_{len(created)}', arguments.inverter, 'Y', nets[net][1],
                            [['A', ['layout', holders[complement][:arguments.candidates]]]], inst, owner[0]])
            return nets[net]
        master = after.insts[inst][0]
        inputs = [[p, need(n)] for p, n in sorted(inputs_of(after, inst).items())]
        created.append([f'{arguments.prefix}_cell_{len(created)}', master, pin, nets[net][1], inputs, inst, owner[0]])
        return nets[net]

    # Where one input of a layout gate in front of a register pin can take a net of the new cone, or its
    # complement, and so give the new function, that gate stays and only the input moves. The search goes
    # down through gates that feed nothing else, and compares only the patterns that reach the pin.
    def rewire_at(layout_net, target, care, candidates, depth):
        if layout_net not in layout.driver:
            return None
        gate, gate_output = layout.driver[layout_net]
        loads = [load for load in layout.loads[layout_net] if layout.insts.get(load[0], ('',))[0] != arguments.antenna]
        if layout.is_state(gate) or len(loads) != 1:
            return None
        master, connections = layout.insts[gate]
        names, code = simulator.function(master, gate_output)
        values = {name: sig_of(layout, layout_sigs, connections[name]) for name in names}
        if len(names) == 1:
            inverted = eval(code, {}, {names[0]: 0}) & simulator.mask
            return rewire_at(connections[names[0]], target ^ inverted, care, candidates, depth)
        for gate_pin in names:
            low = eval(code, {}, dict(values, **{gate_pin: 0})) & simulator.mask
            high = eval(code, {}, dict(values, **{gate_pin: simulator.mask})) & simulator.mask
            reach = (low ^ high) & care
            if (low ^ target) & care & ~reach:
                continue
            wanted = ~(target ^ high) & reach
            for candidate in candidates:
                vector = sig_of(after, after_sigs, candidate)
                if not (vector ^ wanted) & reach:
                    return gate, gate_pin, candidate, False
                if not (~vector ^ wanted) & reach:
                    return gate, gate_pin, candidate, True
            if depth > 0:
                found = rewire_at(connections[gate_pin], wanted, reach, candidates, depth - 1)
                if found:
                    return found
        return None

    def rewire(name, pin, net):
        old_net = layout.insts[layout_registers[register_key(name)]][1].get(pin)
        if old_net is None:
            return None
        candidates = set()
        for inst in fan_in(after, net, set()):
            candidates.update(after.insts[inst][1].values())
        candidates = sorted(candidates, key=lambda n: (sig_of(after, after_sigs, n) not in holders, n))
        return rewire_at(old_net, sig_of(after, after_sigs, net), simulator.mask, candidates, arguments.depth)

    registers = []
    rewires = []
    for name in changed:
        owner[0] = name
        inputs = []
        for pin, net in sorted(inputs_of(after, name).items()):
            if pin not in changed_pins[name]:
                continue
            found = None if name in added else rewire(name, pin, net)
            if found:
                gate, gate_pin, candidate, inverted = found
                source = need(candidate)
                if inverted:
                    output = f'{arguments.prefix}_net_{len(nets)}'
                    nets[f'{output} inverted'] = ['new', output]
                    created.append([f'{arguments.prefix}_cell_{len(created)}', arguments.inverter, 'Y', output,
                                    [['A', source]], f'complement of {candidate}', name])
                    source = ['new', output]
                rewires.append([gate, gate_pin, source, name])
            else:
                inputs.append([pin, need(net)])
        registers.append([name, inputs])
    # Where a new two-input XOR reads a layout net that a layout XOR drives, and one input of that layout XOR
    # lies much deeper than its other input and than the new XOR's other input, the deep input moves to the
    # new XOR and the two shallow ones are joined first in a new XOR: (p ^ q) ^ s = q ^ (p ^ s). The deep
    # input is a ripple carry whose sum bit the new cone reads; the new cone then waits for one XOR after
    # that carry in place of two.
    reassociated = reassociate(created, nets, layout, cells, arguments) if arguments.reassociate > 0 else 0

    entries = []
    for name, inputs in registers:
        master, connections = after.insts[name]
        outputs = [[p, nets[n][1]] for p, n in sorted(connections.items())
                   if pin_direction(cells, master, p) == 'output' and n in nets and nets[n][0] == 'new']
        layout_name = '' if name in added else layout_registers[register_key(name)]
        entries.append([name, master, layout_name, inputs, outputs])

    reused = sum(1 for kind, _ in nets.values() if kind == 'layout')
    with open(arguments.out, 'w') as out:
        out.write('# Generated by scripts/eco_cones.py: layout patch for the registers whose fan-in changed\n')
        out.write(f'# old {arguments.before}\n# new {arguments.after}\n# layout {arguments.layout}\n')
        out.write('# register: name, cell, layout name ({} if new), changed inputs {pin {new|layout nets}}, new outputs\n')
        out.write('set eco_registers {}\n')
        for entry in entries:
            out.write(f'lappend eco_registers [list {tcl_list(entry)}]\n')
        out.write('# gate input moved: layout cell, pin, {new|layout nets}, register it serves\n')
        out.write('set eco_rewires {}\n')
        for entry in rewires:
            out.write(f'lappend eco_rewires [list {tcl_list(entry)}]\n')
        out.write('# cell: name, cell, output pin, output net, inputs {pin {new|layout nets}}, name in the new netlist, register it serves\n')
        out.write('set eco_cells {}\n')
        for entry in created:
            out.write(f'lappend eco_cells [list {tcl_list(entry)}]\n')
    for name in changed:
        print(f'eco_cones: changed register {register_key(name)}' + (' (new)' if name in added else ''))
    print(f'eco_cones: {reassociated} XORs joined again behind a deep input')
    print(f'eco_cones: {len(changed)} changed registers, {len(created)} cells to build, {len(rewires)} gate inputs '
          f'to move, {reused} nets taken from the layout, patch in {arguments.out}')


def xor_kind(cells, master):
    """For a two-input XOR or XNOR cell: its output pin and whether it inverts; else None."""
    cell = cells.get(master)
    if cell is None or cell['state']:
        return None
    inputs = sorted(pin for pin, direction in cell['pins'].items() if direction == 'input')
    outputs = [pin for pin, direction in cell['pins'].items() if direction == 'output']
    if len(inputs) != 2 or len(outputs) != 1:
        return None
    text = cell['functions'].get(outputs[0], '').replace(' ', '')
    a, b = inputs
    if text in (f'({a}^{b})', f'({b}^{a})', f'{a}^{b}', f'{b}^{a}'):
        return outputs[0], False
    if text in (f'!({a}^{b})', f'!({b}^{a})'):
        return outputs[0], True
    return None


def reassociate(created, nets, layout, cells, arguments):
    """Join a new XOR's shallow inputs first where it reads a layout XOR with one deep input."""
    layout_levels = {}

    def layout_level(net):
        # Gates from a register, port or constant, over the deepest input
        stack = [net]
        while stack:
            current = stack[-1]
            if current in layout_levels:
                stack.pop()
                continue
            if current not in layout.driver or layout.is_state(layout.driver[current][0]):
                layout_levels[current] = 0
                stack.pop()
                continue
            inst = layout.driver[current][0]
            master, connections = layout.insts[inst]
            inputs = [n for p, n in connections.items() if pin_direction(cells, master, p) == 'input']
            waiting = [n for n in inputs if n not in layout_levels]
            if waiting:
                stack.extend(waiting)
                continue
            layout_levels[current] = 1 + max((layout_levels[n] for n in inputs), default=0)
            stack.pop()
        return layout_levels[net]

    made_by = {entry[3]: entry for entry in created}
    new_levels = {}

    def level(source):
        kind, value = source
        if kind == 'layout':
            return min(layout_level(net) for net in value)
        if value in new_levels:
            return new_levels[value]
        entry = made_by.get(value)
        result = 0 if entry is None else 1 + max((level(s) for _, s in entry[4]), default=0)
        new_levels[value] = result
        return result

    count = 0
    for entry in list(created):
        name, master, output_pin, output, inputs, origin, owner = entry
        if xor_kind(cells, master) is None or len(inputs) != 2:
            continue
        for side in (0, 1):
            pin, source = inputs[side]
            other_pin, other = inputs[1 - side]
            if source[0] != 'layout':
                continue
            # The candidate net that a layout XOR drives
            found = None
            for net in source[1]:
                driver = layout.driver.get(net)
                if driver is None or layout.is_state(driver[0]):
                    continue
                gate_master, connections = layout.insts[driver[0]]
                kind = xor_kind(cells, gate_master)
                if kind is None:
                    continue
                gate_inputs = sorted(n for p, n in connections.items() if pin_direction(cells, gate_master, p) == 'input')
                if len(gate_inputs) == 2:
                    found = (net, gate_inputs, kind[1])
                    break
            if found is None:
                continue
            net, gate_inputs, inverted = found
            deep, shallow = sorted(gate_inputs, key=layout_level, reverse=True)
            margin = layout_level(deep) - max(layout_level(shallow), level(other))
            if margin < arguments.reassociate:
                continue
            # New XOR of the shallow inputs; it inverts where the layout XOR did
            joined = f'{arguments.prefix}_net_{len(nets)}'
            nets[f'{joined} joined'] = ['new', joined]
            joiner = arguments.xnor if inverted else arguments.xor
            created.append([f'{arguments.prefix}_cell_{len(created)}', joiner, xor_kind(cells, joiner)[0], joined,
                            [['A', ['layout', [shallow]]], ['B', other]], f'shallow inputs of {name}', owner])
            entry[4] = [[pin, ['layout', [deep]]], [other_pin, ['new', joined]]]
            count += 1
            print(f'eco_cones: {name} reads {deep} (level {layout_level(deep)}) for {net}; '
                  f'{shallow} joins its other input first (margin {margin} levels)')
            break
    return count


if __name__ == '__main__':
    main()
