#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# extract_cones.py : fan-in cones of new and changed registers
# ----------------------------------------------------------------------------

import argparse
import re
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG)')
LOCKUP     = re.compile(r'^scan_top\d+_lockup_\d+$')
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|\[|\]|[(){},;.:=]|\S")


# ============================================================================
# Cell views
# ============================================================================
def read_lef_pins(paths):
    pins = {}
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == 'CLASS' and words[1] == 'BLOCK':
                    blocks.add(macro)
                elif macro and words[0] == 'PIN':
                    pin = words[1]
                    pins[macro][pin] = 'INPUT'
                elif macro and pin and words[0] == 'DIRECTION':
                    pins[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return pins, blocks


# ============================================================================
# Netlist
# ============================================================================
def plain(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, lef_pins):
        self.lef_pins = lef_pins
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.insts = {}
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        self.tokens = TOKEN.findall(text)
        self.at = 0
        self.parse()

    def next(self):
        token = self.tokens[self.at]
        self.at += 1
        return token

    def peek(self):
        return self.tokens[self.at]

    def expect(self, token):
        found = self.next()
        if found != token:
            raise SystemExit(f'netlist: expected {token!r}, found {found!r} at token {self.at}')

    def parse(self):
        while self.next() != 'module':
            pass
        self.name = plain(self.next())
        while self.next() != ';':
            pass
        while True:
            word = self.next()
            if word == 'endmodule':
                return
            if word in ('input', 'output', 'inout', 'wire'):
                self.declaration(word)
            elif word == 'assign':
                raise SystemExit('netlist: assign statements are not handled')
            else:
                self.instance(word)

    def declaration(self, kind):
        bounds = None
        if self.peek() == '[':
            self.next()
            high = int(self.next())
            self.expect(':')
            low = int(self.next())
            self.expect(']')
            bounds = (high, low)
        while True:
            name = plain(self.next())
            if bounds:
                self.ranges[name] = bounds
            bits = self.bits_of(name)
            if kind == 'input':
                self.inputs.update(bits)
            elif kind == 'output':
                self.outputs.update(bits)
            if self.next() == ';':
                return

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]

    def expression(self):
        token = self.next()
        if token == '{':
            bits = []
            while True:
                bits.extend(self.expression())
                if self.next() == '}':
                    return bits
        if "'" in token:
            raise SystemExit(f'netlist: constant {token} on a pin is not handled')
        name = plain(token)
        if self.peek() == '[':
            self.next()
            index = self.next()
            self.expect(']')
            return [f'{name}[{index}]']
        return self.bits_of(name)

    def instance(self, master):
        name = plain(self.next())
        self.expect('(')
        pins = {}
        while True:
            token = self.next()
            if token == ')':
                break
            if token == ',':
                continue
            if token != '.':
                raise SystemExit(f'netlist: instance {name}: unexpected {token!r}')
            pin = self.next()
            self.expect('(')
            bits = [] if self.peek() == ')' else self.expression()
            self.expect(')')
            known = self.lef_pins.get(master, {})
            if len(bits) == 1 and pin in known:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f'{pin}[{len(bits) - 1 - offset}]'] = bit
        self.expect(';')
        self.insts[name] = (master, pins)

    def drivers(self):
        driven = {}
        for bit in self.inputs:
            driven[bit] = ('port', bit, None)
        for name, (master, pins) in self.insts.items():
            directions = self.lef_pins.get(master)
            if directions is None:
                raise SystemExit(f'netlist: no LEF view of {master} ({name})')
            for pin, net in pins.items():
                if pin not in directions:
                    raise SystemExit(f'netlist: {master} has no pin {pin} ({name})')
                if directions[pin] == 'OUTPUT':
                    if net in driven:
                        raise SystemExit(f'netlist: net {net} has two drivers')
                    driven[net] = ('inst', name, pin)
        return driven


def register_base(name):
    return name.split('$', 1)[0]


def expand(pattern):
    match = re.fullmatch(r'(.*)\[(\d+):(\d+)\]', pattern)
    if not match:
        return [pattern]
    stem, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f'{stem}[{index}]' for index in range(first, last + step, step)]


# ============================================================================
# Cones
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description='Fan-in cones of new and changed registers')
    parser.add_argument('--patched', required=True, help='netlist of the patched RTL')
    parser.add_argument('--released', required=True, help='netlist of the released layout')
    parser.add_argument('--lef', action='append', required=True, help='LEF file (repeat)')
    parser.add_argument('--changed', action='append', default=[],
                        help='register of the released design whose fan-in changes; NAME[a:b] for a range')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    lef_pins, blocks = read_lef_pins(args.lef)
    patched = Netlist(args.patched, lef_pins)
    released = Netlist(args.released, lef_pins)
    driven = patched.drivers()

    # Lockup latches belong to the layout's scan chains alone.
    def registers_of(netlist):
        return {register_base(name): name for name, (master, _) in netlist.insts.items()
                if SEQUENTIAL.match(master) and not master.startswith('ICG')
                and not LOCKUP.match(name)}

    patched_registers = registers_of(patched)
    released_registers = registers_of(released)

    missing = sorted(set(released_registers) - set(patched_registers))
    if missing:
        raise SystemExit(f'{len(missing)} released registers are not in the patched netlist, such as {missing[0]}')

    changed = []
    for pattern in args.changed:
        for base in expand(pattern):
            if base not in released_registers or base not in patched_registers:
                raise SystemExit(f'changed register {base} is not in both netlists')
            changed.append(base)
    new = sorted(set(patched_registers) - set(released_registers))

    # Clock peers: a released register on the same clock net of the patched
    # netlist tells the new flop's tree.
    by_clock = {}
    for base, name in sorted(patched_registers.items()):
        if base in released_registers:
            by_clock.setdefault(patched.insts[name][1].get('CLK'), base)

    gates = {}
    leaves = {}
    queue = []
    targets = []
    for kind, bases in (('flop', new), ('changed', changed)):
        for base in bases:
            name = patched_registers[base]
            master, pins = patched.insts[name]
            if set(pins) - {'D', 'CLK', 'QN'}:
                raise SystemExit(f'{name} ({master}) has pins other than D, CLK and QN')
            targets.append((kind, name, master, pins))
            queue.append(pins['D'])

    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driven:
            raise SystemExit(f'net {net} in a cone has no driver')
        kind, owner, pin = driven[net]
        if kind == 'port':
            leaves[net] = ('port', owner, '-')
            continue
        master, pins = patched.insts[owner]
        if master in blocks:
            leaves[net] = ('macro', owner, pin)
            continue
        if SEQUENTIAL.match(master):
            leaves[net] = ('register', owner, pin)
            continue
        if 'CLK' in pins:
            raise SystemExit(f'{owner} ({master}) has a clock pin but is taken as logic')
        gates[owner] = (master, pins)
        for gate_pin, gate_net in pins.items():
            if lef_pins[master][gate_pin] != 'OUTPUT':
                queue.append(gate_net)

    used = set(seen)
    with open(args.output, 'w') as stream:
        stream.write('# fan-in cones of the patched netlist, fields parted by tabs\n')
        for kind, name, master, pins in targets:
            if kind == 'flop':
                peer = by_clock.get(pins['CLK'])
                if peer is None:
                    raise SystemExit(f'no released register shares the clock of {name}')
                stream.write(f"flop\t{name}\t{master}\t{pins['D']}\t{pins['QN']}\t{released_registers[peer]}\n")
            else:
                stream.write(f"changed\t{released_registers[register_base(name)]}\t{pins['D']}\n")
        for name in sorted(gates):
            master, pins = gates[name]
            connections = [f'{pin}={net}' for pin, net in sorted(pins.items())
                           if lef_pins[master][pin] != 'OUTPUT' or net in used]
            stream.write('\t'.join(['gate', name, master] + connections) + '\n')
        for net in sorted(leaves):
            kind, owner, pin = leaves[net]
            if kind == 'register':
                if register_base(owner) in released_registers:
                    owner = released_registers[register_base(owner)]
                elif register_base(owner) not in new:
                    raise SystemExit(f'leaf register {owner} is neither released nor new')
            stream.write(f'leaf\t{net}\t{kind}\t{owner}\t{pin}\n')

    counts = {}
    for net, (kind, _, _) in leaves.items():
        counts[kind] = counts.get(kind, 0) + 1
    print(f'{len(new)} new registers, {len(changed)} changed, {len(gates)} gates in their cones, '
          f'leaves: {", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
