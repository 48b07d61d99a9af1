#!/usr/bin/env python3
"""Rerouted nets between two routed DEF files"""

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                if statement:
                    sys.exit(f'net_changes: FAIL: {path}: unterminated net at END NETS')
                return nets
            if not inside:
                continue
            text = line.strip()
            if text.startswith('- '):
                statement = [text]
            elif statement:
                statement.append(text)
            else:
                sys.exit(f'net_changes: FAIL: {path}: unparsed line in NETS: {text[:60]}')
            if text.endswith(';'):
                whole = ' '.join(statement)
                statement = []
                name = whole.split()[1]
                head, _, wiring = whole.partition('+ ROUTED')
                pins = tuple(sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)))
                pieces = sorted(piece.strip().rstrip(';').strip() for piece in wiring.split(' NEW ')) if wiring else []
                nets[name] = (pins, tuple(pieces))
    sys.exit(f'net_changes: FAIL: {path}: no complete NETS section')


parser = argparse.ArgumentParser()
parser.add_argument('start', help='routed DEF before the change')
parser.add_argument('final', help='routed DEF after the change')
parser.add_argument('--list', help='file for the names of nets rewired with unchanged pins')
arguments = parser.parse_args()

start = read_nets(arguments.start)
final = read_nets(arguments.final)
print(f'net_changes: {len(start)} nets in {arguments.start}, {len(final)} in {arguments.final}')

deleted = [name for name in start if name not in final]
added = [name for name in final if name not in start]
common = [name for name in start if name in final]
new_pins = [name for name in common if start[name][0] != final[name][0]]
rewired = [name for name in common if start[name][0] == final[name][0] and start[name][1] != final[name][1]]

print(f'net_changes: deleted {len(deleted)}, new {len(added)}, pins changed {len(new_pins)}, '
      f'same pins rewired {len(rewired)}')
print(f'net_changes: rerouted {len(deleted) + len(added) + len(new_pins) + len(rewired)}')
if arguments.list:
    with open(arguments.list, 'w') as handle:
        handle.write(''.join(name + '\n' for name in rewired))
