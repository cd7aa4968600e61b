#!/usr/bin/env python3
"""Patch netlist to Tcl lists for the ECO stage"""

import argparse
import re
import sys

CELL = re.compile(r'^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')
DECLARATION = re.compile(r'^\s*(input|output|wire)\s+(\[\d+:\d+\]\s+)?([^;]+);', re.M)


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('out')
    args = parser.parse_args()

    text = open(args.netlist).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    body = text[text.index(';') + 1:text.rindex('endmodule')]

    # Read the ports, bit by bit
    ports = []
    for kind, width, names in DECLARATION.findall(body):
        if kind == 'wire':
            continue
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r'\d+', width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append((f'{name}[{bit}]', kind))
            else:
                ports.append((name, kind))
    if not ports:
        sys.exit('no ports found in ' + args.netlist)

    # Read the cells and their connections
    cells = []
    for master, name, pins in CELL.findall(body):
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        name = name[1:].strip() if name.startswith('\\') else name
        connections = []
        for pin, net in PIN.findall(pins):
            net = net.strip()
            net = net[1:] if net.startswith('\\') else net
            connections.append((pin, net))
        cells.append((name, master, connections))
    if re.search(r'^\s*assign\b', body, re.M):
        sys.exit('the patch netlist has assign statements, which the ECO stage does not take')
    if not cells:
        sys.exit('no cells found in ' + args.netlist)

    with open(args.out, 'w') as out:
        out.write(f'# Written by scripts/eco_patch_netlist.py from {args.netlist}\n')
        out.write('set patch_ports {\n')
        for name, kind in ports:
            out.write(f'  {tcl_word(name)} {kind}\n')
        out.write('}\n')
        out.write('set patch_cells {\n')
        for name, master, connections in cells:
            pins = ' '.join(f'{pin} {tcl_word(net)}' for pin, net in connections)
            out.write(f'  {{{tcl_word(name)} {master} {{{pins}}}}}\n')
        out.write('}\n')
    registers = sum(1 for _, master, _ in cells if master.startswith('DFF'))
    print(f'patch netlist: {len(ports)} port bits, {len(cells)} cells, {registers} registers')


if __name__ == '__main__':
    main()
