#!/usr/bin/env python3
"""Routed wire use by layer in named boxes of a DEF

Usage: layer_use.py ROUTED.def NAME:X0,Y0,X1,Y1 [NAME:...]   (boxes in um)

Prints, for each box and each metal, the routed signal wire length and the share of the box's tracks that it
fills, counting each wire along its own direction. The track pitch is taken from the DEF's TRACKS lines.
"""
import re
import sys


def parse_boxes(args):
    boxes = []
    for arg in args:
        name, coords = arg.split(':')
        x0, y0, x1, y1 = (float(v) for v in coords.split(','))
        boxes.append((name, x0, y0, x1, y1))
    return boxes


def clip_length(x0, y0, x1, y1, box):
    _, bx0, by0, bx1, by1 = box
    if y0 == y1:
        if not by0 <= y0 <= by1:
            return 0.0
        return max(0.0, min(max(x0, x1), bx1) - max(min(x0, x1), bx0))
    if x0 == x1:
        if not bx0 <= x0 <= bx1:
            return 0.0
        return max(0.0, min(max(y0, y1), by1) - max(min(y0, y1), by0))
    return 0.0


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    boxes = parse_boxes(sys.argv[2:])
    units = None
    pitch = {}
    use = {}
    point = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
    in_nets = False
    segments = 0
    print(f"layer_use: reading {sys.argv[1]}", flush=True)
    with open(sys.argv[1]) as def_file:
        for line in def_file:
            if units is None and line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('TRACKS'):
                fields = line.split()
                layer = fields[-2]
                direction = fields[1]
                step = float(fields[6]) / units
                # Y tracks carry horizontal wires
                pitch[(layer, 'H' if direction == 'Y' else 'V')] = step
            elif line.startswith('NETS'):
                in_nets = True
            elif line.startswith('END NETS'):
                in_nets = False
            elif in_nets:
                match = re.search(r'(?:ROUTED|NEW)\s+(Metal\d|TopMetal\d)\s+(.*)', line)
                if not match:
                    continue
                layer = match.group(1)
                points = point.findall(match.group(2))
                last = None
                for px, py in points:
                    x = last[0] if px == '*' else float(px) / units
                    y = last[1] if py == '*' else float(py) / units
                    if last is not None:
                        segments += 1
                        for box in boxes:
                            length = clip_length(last[0], last[1], x, y, box)
                            if length > 0:
                                key = (box[0], layer, 'H' if last[1] == y else 'V')
                                use[key] = use.get(key, 0.0) + length
                    last = (x, y)
    if units is None or segments == 0:
        sys.exit("layer_use: no units or no routed segments in the DEF")
    for box in boxes:
        name, x0, y0, x1, y1 = box
        print(f"{name}: ({x0:.0f} {y0:.0f}) - ({x1:.0f} {y1:.0f}) um")
        for layer in ('Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5'):
            for direction in ('H', 'V'):
                length = use.get((name, layer, direction), 0.0)
                step = pitch.get((layer, direction))
                if length == 0.0 or step is None:
                    continue
                span = (y1 - y0) if direction == 'H' else (x1 - x0)
                run = (x1 - x0) if direction == 'H' else (y1 - y0)
                tracks = span / step
                share = length / (tracks * run)
                print(f"  {layer} {direction}: {length:10.0f} um, {100.0 * share:5.1f}% of the tracks")


if __name__ == '__main__':
    main()
