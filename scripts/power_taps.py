#!/usr/bin/env python3
"""Supply taps of the sign-off configuration, from the chip's strap plan.

The chip feeds each rail from TopMetal2 straps that cross the block at
three heights. A tap lies where a strap of its net crosses a TopMetal1
strap of the same net, near the core centre and four points on the core's
diagonals, by default its quarter points.

  power_taps.py LAYOUT.def            prints the plan and the sources lines
  power_taps.py LAYOUT.def --check F  checks the sources in configuration F
  --points X,Y ...                    tap points as fractions of the core
"""
import argparse
import re
import sys
import tomllib

# chip straps on TopMetal2
# Wider than 5 um, so the kit's recommended spacing of 5 um applies to the
# pair, and under 30 um, so no slits are needed. VDD lies below VSS.
STRAP_WIDTH = 10.0
STRAP_SPACE = 10.0
STRAP_HEIGHTS = (0.25, 0.5, 0.75)
KIT_MIN_WIDTH = 2.0
KIT_WIDE_SPACE = 5.0
KIT_SLIT_WIDTH = 30.0

# tap points, as fractions of the core
QUARTER_POINTS = ((0.5, 0.5), (0.25, 0.25), (0.75, 0.25), (0.25, 0.75), (0.75, 0.75))
NETS = ("VDD", "VSS")


class TapError(Exception):
    pass


def read_layout(path):
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    rows = [tuple(int(v) / units for v in m.groups())
            for m in re.finditer(r'^ROW \S+ \S+ (\d+) (\d+) ', text, re.M)]
    if not rows:
        raise TapError('no rows in the layout')
    die = [int(v) / units for v in
           re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    left = min(x for x, _ in rows)
    bottom = min(y for _, y in rows)
    core = (left, bottom, die[2] - left, die[3] - bottom)

    start = text.find('\nSPECIALNETS')
    if start < 0:
        raise TapError('no SPECIALNETS in the layout')
    section = text[start:text.index('END SPECIALNETS', start)]
    wires = {net: [] for net in NETS}
    net = None
    for line in section.split('\n'):
        name = re.match(r'\s*- (\S+)', line)
        if name:
            net = name.group(1)
            continue
        stripe = re.search(r'TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)', line)
        if stripe and net in wires:
            width, x1, y1, x2, y2 = stripe.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == '*' else int(x2)
            y2 = y1 if y2 == '*' else int(y2)
            if x1 != x2:
                raise TapError(f'{net}: TopMetal1 stripe at y = {y1 / units} is not upright')
            half = int(width) / units / 2
            wires[net].append((x1 / units - half, min(y1, y2) / units, x1 / units + half, max(y1, y2) / units))
    for net in NETS:
        if not wires[net]:
            raise TapError(f'no TopMetal1 wire on {net}')
    return core, wires


def strap_plan(core):
    """Centre height of each TopMetal2 strap, by net"""
    if STRAP_WIDTH < KIT_MIN_WIDTH or STRAP_WIDTH >= KIT_SLIT_WIDTH:
        raise TapError(f'strap width {STRAP_WIDTH} um is outside {KIT_MIN_WIDTH} to {KIT_SLIT_WIDTH} um')
    if STRAP_SPACE < KIT_WIDE_SPACE:
        raise TapError(f'strap spacing {STRAP_SPACE} um is under {KIT_WIDE_SPACE} um')
    left, bottom, right, top = core
    offset = (STRAP_WIDTH + STRAP_SPACE) / 2
    plan = {'VDD': [], 'VSS': []}
    for fraction in STRAP_HEIGHTS:
        middle = bottom + (top - bottom) * fraction
        plan['VDD'].append(round(middle - offset, 2))
        plan['VSS'].append(round(middle + offset, 2))
    return plan


def crosses(wire, height):
    """True when a strap at this height lies wholly on the TopMetal1 wire"""
    return wire[1] <= height - STRAP_WIDTH / 2 and height + STRAP_WIDTH / 2 <= wire[3]


def nearest_strap(plan, net, y):
    return min(plan[net], key=lambda height: abs(height - y))


def taps(core, wires, plan, points):
    left, bottom, right, top = core
    result = {}
    for net in NETS:
        result[net] = []
        for fx, fy in points:
            px = left + (right - left) * fx
            height = nearest_strap(plan, net, bottom + (top - bottom) * fy)
            crossing = [wire for wire in wires[net] if crosses(wire, height)]
            if not crossing:
                raise TapError(f'{net}: no TopMetal1 wire crosses the strap at y = {height}')
            wire = min(crossing, key=lambda w: abs((w[0] + w[2]) / 2 - px))
            result[net].append((round((wire[0] + wire[2]) / 2, 2), height))
    return result


def check(config, core, wires, plan, points):
    sources = tomllib.load(open(config, 'rb')).get('power', {}).get('sources', {})
    planned = taps(core, wires, plan, points)
    faults = []
    for net in NETS:
        listed = sources.get(net, [])
        if len(listed) != len(points):
            faults.append(f'{net}: {len(listed)} taps listed, {len(points)} wanted')
        # Each listed tap must be the crossing that the plan gives for its point.
        for index, (want, entry) in enumerate(zip(planned[net], listed)):
            if len(entry) == 3 and (abs(entry[1] - want[0]) > 0.01 or abs(entry[2] - want[1]) > 0.01):
                faults.append(f'{net} tap {index} at ({entry[1]}, {entry[2]}) is not the planned crossing '
                              f'({want[0]}, {want[1]}) of point {points[index]}')
        for index, (layer, x, y) in enumerate(listed):
            where = f'{net} tap {index} at ({x}, {y})'
            if layer != 'TopMetal1':
                faults.append(f'{where} is on {layer}, not TopMetal1')
            if not any(w[0] <= x <= w[2] and w[1] <= y <= w[3] for w in wires[net]):
                faults.append(f'{where} lies off every TopMetal1 wire of {net}')
            elif not any(w[0] <= x <= w[2] and crosses(w, y) for w in wires[net]):
                faults.append(f'{where} lies where a strap would run off the end of its TopMetal1 wire')
            if abs(nearest_strap(plan, net, y) - y) > STRAP_WIDTH / 2:
                faults.append(f'{where} lies off every TopMetal2 strap of {net}')
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('layout', help='final DEF')
    parser.add_argument('--check', metavar='CONFIG', help='sign-off configuration whose taps are checked')
    parser.add_argument('--points', nargs='+', metavar='X,Y', help='tap points as fractions of the core')
    arguments = parser.parse_args()
    try:
        points = QUARTER_POINTS
        if arguments.points:
            points = tuple(tuple(float(value) for value in point.split(',')) for point in arguments.points)
            if any(len(point) != 2 or not all(0 < value < 1 for value in point) for point in points):
                raise TapError(f'tap points {arguments.points} are not pairs of fractions of the core')
        core, wires = read_layout(arguments.layout)
        plan = strap_plan(core)
        if arguments.check:
            faults = check(arguments.check, core, wires, plan, points)
            for fault in faults:
                print(f'FAIL {fault}')
            if faults:
                return 1
            print(f'PASS {2 * len(points)} taps of {arguments.check} are the planned crossings of TopMetal1 wires and TopMetal2 straps of their nets')
            return 0
        print(f'# TopMetal2 straps {STRAP_WIDTH} um wide, {STRAP_SPACE} um apart')
        for net in NETS:
            print(f'# {net} straps at y = {", ".join(str(h) for h in plan[net])}')
        for net, crossings in taps(core, wires, plan, points).items():
            listed = ', '.join('["TopMetal1", %.2f, %.2f]' % point for point in crossings)
            print(f'sources.{net} = [{listed}]')
        return 0
    except (OSError, ValueError, TapError, tomllib.TOMLDecodeError) as error:
        print(f'FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
