#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_def.py : cells, nets and wiring of an ECO against the release
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)(.*);\s*$')
PLACEMENT = re.compile(r'\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?')
PIN_PAIR  = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
FILLER    = re.compile(r'^(DECAP|FILLER)')


def sections(path):
    current = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in ('COMPONENTS', 'NETS', 'SPECIALNETS', 'PINS', 'BLOCKAGES'):
                current = words[0]
                continue
            if current and words[0] == 'END' and len(words) > 1 and words[1] == current:
                current = None
                continue
            yield current, line


def read_def(path):
    components = {}
    nets = {}
    digests = {'PINS': hashlib.sha256(), 'SPECIALNETS': hashlib.sha256(), 'BLOCKAGES': hashlib.sha256()}
    statement = []
    for section, line in sections(path):
        if section in digests:
            digests[section].update(line.encode())
            continue
        if section not in ('COMPONENTS', 'NETS'):
            continue
        statement.append(line.strip())
        if not line.rstrip().endswith(';'):
            continue
        text = ' '.join(statement)
        statement = []
        if section == 'COMPONENTS':
            match = COMPONENT.match(text)
            if not match:
                raise SystemExit(f'{path}: component not read: {text[:80]}')
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            components[name] = (master, place.groups() if place else None)
        else:
            head, _, wiring = text.partition(' + ')
            words = head.split()
            name = words[1]
            pins = frozenset(PIN_PAIR.findall(head))
            routing = ''
            at = text.find('+ ROUTED')
            for keyword in ('+ ROUTED', '+ FIXED', '+ COVER', '+ NOSHIELD'):
                found = text.find(keyword)
                if found >= 0 and (at < 0 or found < at):
                    at = found
            if at >= 0:
                routing = ' '.join(text[at:].rstrip(' ;').split())
            nets[name] = (pins, routing)
    return components, nets, {key: value.hexdigest() for key, value in digests.items()}


def write_lines(path, header, rows):
    with open(path, 'w') as stream:
        stream.write(header + '\n')
        for row in rows:
            stream.write('\t'.join(str(field) for field in row) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Cells, nets and wiring of an ECO against the release')
    parser.add_argument('--released', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--lists', help='stem of the lists; default the layout\'s DEF without .def')
    parser.add_argument('--check', action='store_true',
                        help='fail if a released cell moved or changed size, if the wiring of an untouched '
                             'net differs, or if a changed net keeps its released wiring')
    args = parser.parse_args()

    released_cells, released_nets, released_digests = read_def(args.released)
    eco_cells, eco_nets, eco_digests = read_def(args.eco)
    stem = args.lists or os.path.splitext(args.eco)[0]

    added = sorted((name, eco_cells[name][0]) for name in eco_cells if name not in released_cells)
    removed = sorted((name, master) for name, (master, _) in released_cells.items()
                     if name not in eco_cells and not FILLER.match(master))
    fillers = sum(1 for name, (master, _) in released_cells.items()
                  if name not in eco_cells and FILLER.match(master))
    resized, moved = [], []
    for name, (master, place) in released_cells.items():
        if name not in eco_cells:
            continue
        eco_master, eco_place = eco_cells[name]
        if eco_master != master:
            resized.append((name, master, eco_master))
        if place and eco_place and place[1:] != eco_place[1:]:
            moved.append((name, master, ' '.join(place[1:]), ' '.join(eco_place[1:])))

    changed, wiring_kept, wiring_lost = [], [], []
    for name, (pins, routing) in eco_nets.items():
        if name not in released_nets:
            changed.append((name, 'new', len(pins), 0, '-' if not routing else 'routed'))
            continue
        released_pins, released_routing = released_nets[name]
        if pins != released_pins:
            state = 'removed' if not routing else ('as released' if routing == released_routing else 'other')
            changed.append((name, 'changed', len(pins - released_pins), len(released_pins - pins), state))
            if routing:
                wiring_kept.append(name)
        elif routing != released_routing:
            wiring_lost.append(name)
    for name, (pins, _) in released_nets.items():
        if name not in eco_nets:
            changed.append((name, 'removed', 0, len(pins), '-'))
    changed.sort(key=lambda row: (row[1], row[0]))

    write_lines(f'{stem}.cells_added.txt', '# instance\tcell', added)
    write_lines(f'{stem}.cells_removed.txt', '# instance\tcell (fillers and decaps not listed)', removed)
    write_lines(f'{stem}.cells_resized.txt', '# instance\treleased cell\tcell', sorted(resized))
    write_lines(f'{stem}.cells_moved.txt', '# instance\tcell\treleased x y orient\tx y orient', sorted(moved))
    write_lines(f'{stem}.nets_changed.txt',
                '# net\tkind\tpins added\tpins removed\treleased wiring', changed)
    write_lines(f'{stem}.wiring_to_remove.txt',
                '# changed nets that still carry released wiring', [(name,) for name in sorted(wiring_kept)])

    kinds = {}
    for row in changed:
        kinds[row[1]] = kinds.get(row[1], 0) + 1
    lines = [
        f'released      {args.released}',
        f'layout        {args.eco}',
        f'cells added   {len(added)}',
        f'cells removed {len(removed)} (and {fillers} fillers and decaps)',
        f'cells resized {len(resized)}',
        f'cells moved   {len(moved)}',
        f'nets new      {kinds.get("new", 0)}',
        f'nets changed  {kinds.get("changed", 0)}',
        f'nets removed  {kinds.get("removed", 0)}',
        f'changed nets with released wiring left       {len(wiring_kept)}',
        f'untouched nets whose wiring differs          {len(wiring_lost)}',
    ]
    for section in ('PINS', 'SPECIALNETS', 'BLOCKAGES'):
        state = 'as released' if eco_digests[section] == released_digests[section] else 'differs'
        lines.append(f'{section.lower():<13} {state}')
    with open(f'{stem}.compare.txt', 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    for name in wiring_lost[:10]:
        print(f'  wiring differs: {name}')

    if args.check:
        faults = len(moved) + len(resized) + len(wiring_lost) + len(wiring_kept)
        faults += sum(1 for section in ('PINS', 'SPECIALNETS', 'BLOCKAGES')
                      if eco_digests[section] != released_digests[section])
        if faults:
            print(f'FAIL: {faults} released cells, wires or sections differ from the release')
            return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
