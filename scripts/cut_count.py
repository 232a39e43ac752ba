#!/usr/bin/env python3
"""Count the nets that cross a routing cut in the global route's guides.

A cut is a line across a channel, such as x = 835 um from y = 1,339 to
1,368 um. A net crosses it where one of its guide boxes on a layer of the
cut's direction spans the line inside that range. Each net is sorted by
the units that it joins, found by following it through buffers and
inverters in the final DEF, so that a repeated wire counts as the signal
it carries.
"""

import argparse
import collections
import re
import sys

TRANSPARENT = re.compile(r'^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)')


def read_outputs(paths):
    outputs = set()
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif len(words) >= 2 and words[0] == 'PIN':
                    pin = words[1]
                elif len(words) >= 2 and words[0] == 'DIRECTION' and words[1].startswith('OUTPUT'):
                    outputs.add((macro, pin))
    if not outputs:
        sys.exit('no output pins in %s' % ' '.join(paths))
    return outputs


def read_guides(path, layers, dbu):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '(':
                continue
            if words[0] == ')':
                net = None
                continue
            if net is None:
                net = words[0]
                continue
            if len(words) != 5:
                sys.exit('%s: unparsed guide line: %s' % (path, line.rstrip()))
            if words[4] in layers:
                x1, y1, x2, y2 = (int(value) / dbu for value in words[:4])
                guides[net].append((x1, y1, x2, y2, words[4]))
    return guides


def read_def(path):
    masters = {}
    pins = collections.defaultdict(list)
    dbu = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith('UNITS DISTANCE MICRONS'):
                    dbu = int(text.split()[3])
                elif text.startswith('COMPONENTS '):
                    section = 'COMPONENTS'
                elif text.startswith('NETS '):
                    section = 'NETS'
                continue
            if text.startswith('END ' + section):
                section = None
                continue
            statement.append(text)
            if not text.endswith(';'):
                continue
            joined = ' '.join(statement)
            statement = []
            if section == 'COMPONENTS':
                words = joined.split()
                masters[words[1]] = words[2]
            else:
                name = joined.split()[1]
                head = joined.split(' + ')[0]
                for inst, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head):
                    pins[name].append((inst, pin))
    if dbu is None:
        sys.exit('%s: no UNITS line' % path)
    return dbu, masters, pins


def unit_of(inst):
    if inst == 'PIN':
        return 'port'
    name = inst.replace('\\', '')
    parts = name.split('.')
    if len(parts) == 1:
        return 'top'
    kept = []
    for part in parts[:-1]:
        kept.append(part)
        if '[' in part or len(kept) == 2:
            break
    return '.'.join(kept)


def summary(units):
    families = collections.defaultdict(list)
    for unit in units:
        families[re.sub(r'\[\d+\]', '[*]', unit)].append(unit)
    words = []
    for family in sorted(families):
        members = families[family]
        words.append(members[0] if len(members) == 1 else '%s x%d' % (family, len(members)))
    return ', '.join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('guide')
    parser.add_argument('def_file')
    parser.add_argument('--x', type=float, help='upright cut at this x (um)')
    parser.add_argument('--y', type=float, help='level cut at this y (um)')
    parser.add_argument('--span', type=float, nargs=2, required=True, help='cut from and to (um)')
    parser.add_argument('--layers', default='Metal3,Metal5')
    parser.add_argument('--lef', action='append', required=True, help='cell and macro LEFs, for pin directions')
    args = parser.parse_args()
    if (args.x is None) == (args.y is None):
        sys.exit('give exactly one of --x and --y')

    outputs = read_outputs(args.lef)
    dbu, masters, pins = read_def(args.def_file)
    guides = read_guides(args.guide, set(args.layers.split(',')), dbu)
    if not guides:
        sys.exit('%s: no guides on %s' % (args.guide, args.layers))

    nets_of = collections.defaultdict(list)
    for net, members in pins.items():
        for inst, pin in members:
            if inst != 'PIN':
                nets_of[inst].append((pin, net))

    def ends(net, downstream, seen):
        found = set()
        for inst, pin in pins.get(net, []):
            is_output = (masters.get(inst), re.sub(r'\\', '', pin)) in outputs
            if downstream == is_output and inst != 'PIN':
                continue
            if inst == 'PIN':
                found.add('port')
                continue
            if TRANSPARENT.match(masters.get(inst, '')) and inst not in seen:
                seen.add(inst)
                for other_pin, other in nets_of[inst]:
                    if ((masters[inst], other_pin) in outputs) == downstream and other != net:
                        found |= ends(other, downstream, seen)
                continue
            found.add(unit_of(inst))
        return found

    low, high = sorted(args.span)
    crossing = collections.Counter()
    kinds = collections.Counter()
    for net, boxes in guides.items():
        layers = set()
        for x1, y1, x2, y2, layer in boxes:
            if args.x is not None and x1 < args.x < x2 and y1 < high and y2 > low:
                layers.add(layer)
            if args.y is not None and y1 < args.y < y2 and x1 < high and x2 > low:
                layers.add(layer)
        if not layers:
            continue
        for layer in layers:
            crossing[layer] += 1
        if net not in pins:
            kinds['(net not in the DEF)'] += 1
            continue
        sources = ends(net, False, set()) or {'?'}
        sinks = ends(net, True, set()) or {'?'}
        kinds['%s -> %s' % (summary(sources), summary(sinks - sources) or summary(sinks))] += 1

    where = 'x = %.1f, y %.1f to %.1f' % (args.x, low, high) if args.x is not None \
        else 'y = %.1f, x %.1f to %.1f' % (args.y, low, high)
    print('cut %s: %d nets cross' % (where, sum(kinds.values())))
    for layer in sorted(crossing):
        print('  on %s: %d' % (layer, crossing[layer]))
    for kind, count in kinds.most_common():
        print('%6d  %s' % (count, kind))


if __name__ == '__main__':
    main()
