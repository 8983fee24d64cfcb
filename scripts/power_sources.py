#!/usr/bin/env python3
# Feed points at both ends of each top strap
# power_sources.py DEF LAYER: prints the [power] sources for signoff/windhoek_pcd.toml, one feed point at each end of
# every strap of LAYER that reaches the die's edge, where the chip's grid joins the block's. An end that stops short
# of the edge, at the keep-out, gets no feed.

import re
import sys


def main():
    path, layer = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(value) for value in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    section = text[text.index('\nSPECIALNETS'):text.index('\nEND SPECIALNETS')]
    points = {}
    net = None
    shape = re.compile(r'\b' + re.escape(layer) + r' (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)')
    for line in section.split('\n'):
        start = re.match(r'\s*- (\S+)', line)
        if start:
            net = start.group(1)
        match = shape.search(line)
        if match and net:
            width, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == '*' else x1
            y1 = y0 if y1 == '*' else y1
            half = int(width) / 2
            # Step in from each end by half the strap's width
            if y0 == y1:
                ends = [(int(x0), int(x0) + half, int(y0)), (int(x1), int(x1) - half, int(y0))]
                edges = (die[0], die[2])
            else:
                ends = [(int(y0), int(x0), int(y0) + half), (int(y1), int(x0), int(y1) - half)]
                edges = (die[1], die[3])
            for end, x, y in ends:
                if end in edges:
                    points.setdefault(net, []).append((x, y))
    if not points:
        print('power_sources: FAIL no %s straps in %s' % (layer, path), file=sys.stderr)
        return 1
    for net in sorted(points):
        entries = ', '.join('["%s", %.2f, %.2f]' % (layer, x / units, y / units) for x, y in points[net])
        print('sources.%s = [%s]' % (net, entries))
    return 0


if __name__ == '__main__':
    sys.exit(main())
