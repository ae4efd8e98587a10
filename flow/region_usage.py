#!/usr/bin/env python3
"""Routed track usage by layer in named regions of a DEF.

Usage: region_usage.py TECH_LEF DEF NAME=X0,Y0,X1,Y1 [NAME=...]

For each region (um) and routing layer, prints the routed wire length along the layer's preferred
direction as a share of the tracks that cross the region, the way a congestion map reads after
routing. Special nets (the grid) are left out. A DEF without routed nets is an error.
"""
import re
import sys


def layers_of(lef):
    layers, name = {}, None
    for line in open(lef):
        fields = line.split()
        if fields[:1] == ['LAYER'] and len(fields) == 2:
            name = fields[1]
        elif name and fields[:1] == ['TYPE'] and fields[1] == 'ROUTING':
            layers[name] = {}
        elif name in layers and fields[:1] == ['DIRECTION']:
            layers[name]['direction'] = fields[1]
        elif name in layers and fields[:1] == ['PITCH']:
            layers[name]['pitch'] = float(fields[1])
        elif fields[:1] == ['END'] and len(fields) == 2 and fields[1] == name:
            name = None
    return {key: value for key, value in layers.items() if 'pitch' in value and 'direction' in value}


def clip(a, b, low, high):
    return max(0.0, min(max(a, b), high) - max(min(a, b), low))


def main():
    if len(sys.argv) < 4:
        raise SystemExit(__doc__)
    layers = layers_of(sys.argv[1])
    regions = {}
    for text in sys.argv[3:]:
        name, box = text.split('=')
        regions[name] = [float(value) for value in box.split(',')]
    units, in_nets, segments = None, False, 0
    length = {name: {layer: 0.0 for layer in layers} for name in regions}
    point = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')
    for line in open(sys.argv[2]):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('NETS '):
            in_nets = True
        elif line.startswith('END NETS'):
            in_nets = False
        if not in_nets:
            continue
        match = re.search(r'(?:ROUTED|NEW)\s+(\S+)\s+(.*)', line)
        if not match or match.group(1) not in layers:
            continue
        coordinates, last = [], None
        for x, y in point.findall(match.group(2)):
            x = last[0] if x == '*' else float(x) / units
            y = last[1] if y == '*' else float(y) / units
            coordinates.append((x, y))
            last = (x, y)
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
            segments += 1
            for name, (rx0, ry0, rx1, ry1) in regions.items():
                if x0 == x1 and rx0 <= x0 <= rx1:
                    length[name][match.group(1)] += clip(y0, y1, ry0, ry1)
                elif y0 == y1 and ry0 <= y0 <= ry1:
                    length[name][match.group(1)] += clip(x0, x1, rx0, rx1)
    if units is None or segments == 0:
        raise SystemExit('%s: no units or no routed segments' % sys.argv[2])
    print('%-10s %s' % ('region', ' '.join('%9s' % layer for layer in layers)))
    for name, (x0, y0, x1, y1) in regions.items():
        shares = []
        for layer, rule in layers.items():
            span = (x1 - x0) if rule['direction'] == 'VERTICAL' else (y1 - y0)
            run = (y1 - y0) if rule['direction'] == 'VERTICAL' else (x1 - x0)
            capacity = span / rule['pitch'] * run
            shares.append('%8.1f%%' % (100 * length[name][layer] / capacity))
        print('%-10s %s' % (name, ' '.join(shares)))


if __name__ == '__main__':
    main()
