#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mix_spef.py : released parasitics for untouched nets, estimates elsewhere
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INDEX = re.compile(r'\*(\d+)')


def normal(name):
    return name.replace('\\', '')


def read_spef(path):
    header, ports, nets = [], [], []
    names = {}
    part = 'header'
    block = None
    with open(path) as stream:
        for line in stream:
            if line.startswith('*NAME_MAP'):
                part = 'map'
                continue
            if line.startswith('*PORTS'):
                part = 'ports'
            if line.startswith('*D_NET'):
                part = 'nets'
                block = [line]
                nets.append(block)
                continue
            if part == 'header':
                header.append(line)
            elif part == 'map':
                words = line.split()
                if len(words) == 2 and words[0].startswith('*'):
                    names[words[0][1:]] = words[1]
            elif part == 'ports':
                ports.append(line)
            elif block is not None:
                block.append(line)
    return header, names, ports, nets


def net_of(block, names):
    token = block[0].split()[1]
    if token.startswith('*') and token[1:] in names:
        return names[token[1:]]
    return token


def main():
    parser = argparse.ArgumentParser(description='Released parasitics for untouched nets, estimates elsewhere')
    parser.add_argument('--released', required=True, help='SPEF of the released layout')
    parser.add_argument('--nets', required=True,
                        help='nets of the design, one a line: name and 1 where its released wiring stands, else 0')
    parser.add_argument('--estimated', help='SPEF of estimates, taken for every net without released wiring')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    wired = {}
    with open(args.nets) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2:
                wired[normal(words[0])] = words[1] == '1'

    header, names, ports, nets = read_spef(args.released)
    kept = []
    found = set()
    dropped = 0
    for block in nets:
        name = normal(net_of(block, names))
        if wired.get(name):
            kept.append(block)
            found.add(name)
        else:
            dropped += 1
    unmatched = [name for name, state in wired.items() if state and name not in found]

    added = []
    if args.estimated:
        _, estimate_names, _, estimate_nets = read_spef(args.estimated)
        index_of = {normal(name): index for index, name in names.items()}
        next_index = max(int(index) for index in names) + 1
        renumber = {}
        for index, name in estimate_names.items():
            key = normal(name)
            if key not in index_of:
                index_of[key] = str(next_index)
                names[str(next_index)] = name
                next_index += 1
            renumber[index] = index_of[key]
        for block in estimate_nets:
            name = normal(net_of(block, estimate_names))
            if name in wired and not wired[name]:
                added.append([INDEX.sub(lambda match: '*' + renumber.get(match.group(1), match.group(1)), line)
                              for line in block])

    with open(args.output, 'w') as stream:
        stream.writelines(header)
        stream.write('*NAME_MAP\n')
        for index in sorted(names, key=int):
            stream.write(f'*{index} {names[index]}\n')
        stream.write('\n')
        stream.writelines(ports)
        for block in kept + added:
            stream.writelines(block)

    print(f'{len(kept)} nets keep their released parasitics, {dropped} released nets left out, '
          f'{len(added)} estimated nets added, {len(unmatched)} wired nets without released parasitics')
    for name in unmatched[:10]:
        print(f'  no released parasitics: {name}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
