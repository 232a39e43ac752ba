#!/usr/bin/env python3
"""Prints the supply taps of the sign-off configuration for a layout.

The chip feeds each rail at five points on TopMetal1, under its own
TopMetal2 straps: the core centre and the quarter points of the core's
diagonals. Each point is moved to the nearest TopMetal1 wire of the net.
Usage: power_taps.py LAYOUT.def
"""
import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
rows = [tuple(int(v) / units for v in m.groups())
        for m in re.finditer(r'^ROW \S+ \S+ (\d+) (\d+) ', text, re.M)]
if not rows:
    sys.exit('no rows in the layout')
left = min(x for x, _ in rows)
bottom = min(y for _, y in rows)
width_match = re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text)
die = [int(v) / units for v in width_match.groups()]
right = die[2] - left
top = die[3] - bottom
width = right - left
height = top - bottom
points = [(left + width * fx, bottom + height * fy)
          for fx, fy in ((0.5, 0.5), (0.25, 0.25), (0.75, 0.25), (0.25, 0.75), (0.75, 0.75))]

section = text[text.index('\nSPECIALNETS'):text.index('END SPECIALNETS')]
wires = {}
net = None
for line in section.split('\n'):
    start = re.match(r'\s*- (\S+)', line)
    if start:
        net = start.group(1)
        wires.setdefault(net, [])
        continue
    stripe = re.search(r'TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)', line)
    if stripe and net:
        x1, y1, x2, y2 = stripe.groups()
        x1, y1 = int(x1), int(y1)
        x2 = x1 if x2 == '*' else int(x2)
        y2 = y1 if y2 == '*' else int(y2)
        wires[net].append((x1 / units, y1 / units, x2 / units, y2 / units))

for net in ('VDD', 'VSS'):
    if not wires.get(net):
        sys.exit(f'no TopMetal1 wire on {net}')
    taps = []
    for px, py in points:
        best = None
        for x1, y1, x2, y2 in wires[net]:
            cx = min(max(px, min(x1, x2)), max(x1, x2))
            cy = min(max(py, min(y1, y2)), max(y1, y2))
            distance = abs(cx - px) + abs(cy - py)
            if best is None or distance < best[0]:
                best = (distance, cx, cy)
        taps.append(f'["TopMetal1", {best[1]:.2f}, {best[2]:.2f}]')
    print(f'sources.{net} = [{", ".join(taps)}]')
