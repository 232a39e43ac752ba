#!/usr/bin/env python3
"""Move an ECO's new cells to sites that the routed wires leave open.

The ECO routes its own nets with every other wire held (see
eco_route_split.py). A new cell that the legaliser put under another
net's Metal1, or whose pins have no Metal2 column free for a via, can then
not be reached, and the router stops (no access point). This script reads
the edited, legalised design (DEF, without fillers, the ECO's nets
unrouted), judges each new cell's site, and moves a cell whose site is
shut to the nearest free site that is open, in the same or a nearby row.
It writes the moves as Tcl for the edit session, and the nets whose wires
still come near a new cell's pins, which the routing step leaves free to
move.

A site is open when
- no Metal1 shape of another net (wire, patch or via pad) lies within the
  Metal1 spacing of the cell's own Metal1 (pins and obstructions), and
- each signal pin has a Metal2 column, on a track over the pin, where a
  via's Metal2 pad keeps the Metal2 spacing to every other net's Metal2.
This is a model of pin access, not the router's own: what it misses, the
free nets near the pins are there for.
"""

import argparse
import bisect
import re
import sys
from collections import defaultdict

import eco_route_split as split

BUCKET = 2000   # database units of the shape index's grid
M1_SPACING = 180
M2_SPACING = 210
NEAR = 600      # nets within this of a new cell's pins stay free to move


def fail(message):
    print("eco_spots: ERROR: " + message, file=sys.stderr)
    sys.exit(1)


def read_vias(lef_path):
    """Metal1 and Metal2 rectangles of each via of the technology LEF."""
    return {name: [box for box in boxes if box[0] in ("Metal1", "Metal2")]
            for name, boxes in split.read_vias(lef_path).items()}


def read_macros(lef_paths):
    """Size, Metal1 shapes and signal pins of each macro, in database units."""
    macros = {}
    for path in lef_paths:
        name = None
        pin = None
        use = None
        obs = False
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "metal1": [], "pins": defaultdict(list)}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) >= 2 and words[1] == name:
                    name = None
                elif words[0] == "SIZE":
                    macros[name]["size"] = (int(round(float(words[1]) * 1000)), int(round(float(words[3]) * 1000)))
                elif words[0] == "PIN":
                    pin, use, obs, layer = words[1], "SIGNAL", False, None
                elif words[0] == "USE" and pin is not None:
                    use = words[1].rstrip(";")
                elif words[0] == "OBS":
                    pin, obs, layer = None, True, None
                elif words[0] == "END" and len(words) >= 2 and pin is not None and words[1] == pin:
                    pin = None
                elif words[0] == "LAYER":
                    layer = words[1].rstrip(";")
                elif words[0] == "RECT" and layer == "Metal1" and (pin is not None or obs):
                    box = tuple(int(round(float(value) * 1000)) for value in words[1:5])
                    macros[name]["metal1"].append(box)
                    if pin is not None and use == "SIGNAL":
                        macros[name]["pins"][pin].append(box)
    return macros


def transform(box, x, y, orient, width, height):
    """A macro-relative box placed at (x, y) with a DEF orientation."""
    x1, y1, x2, y2 = box
    if orient == "N":
        pass
    elif orient == "FS":
        y1, y2 = height - y2, height - y1
    elif orient == "FN":
        x1, x2 = width - x2, width - x1
    elif orient == "S":
        x1, x2 = width - x2, width - x1
        y1, y2 = height - y2, height - y1
    else:
        fail("orientation %s is not handled" % orient)
    return (x + x1, y + y1, x + x2, y + y2)


class Index:
    """Rectangles of the held nets by layer, in a grid of buckets."""

    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, layer, box, net):
        x1, y1, x2, y2 = box
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                self.cells[(layer, bx, by)].append((box, net))

    def hits(self, layer, box):
        x1, y1, x2, y2 = box
        found = set()
        for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
            for by in range(y1 // BUCKET, y2 // BUCKET + 1):
                for other, net in self.cells.get((layer, bx, by), ()):
                    if other[0] < x2 and other[2] > x1 and other[1] < y2 and other[3] > y1:
                        found.add((other, net))
        return found


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def read_design(path):
    rows, components, blockages = [], {}, []
    tracks = None
    section = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "ROW":
                # ROW name site x y orient DO n BY 1 STEP sx 0 ;
                rows.append((int(words[4]), words[5], int(words[3]), int(words[7]), int(words[11])))
            elif words[0] == "TRACKS" and words[1] == "X" and words[-2] == "Metal2":
                tracks = (int(words[2]), int(words[6]))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "BLOCKAGES":
                section = "blockages"
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "BLOCKAGES"):
                section = None
            elif section == "components" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    components[words[1]] = [words[2], int(match.group(2)), int(match.group(3)),
                                            match.group(4), match.group(1)]
            elif section == "blockages" and words[:2] == ["-", "PLACEMENT"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if "+ PARTIAL" in line or "+ SOFT" in line or len(numbers) != 4:
                    continue
                blockages.append(tuple(numbers))
            elif words[0] == "NETS":
                break
    if tracks is None:
        fail("%s: no Metal2 tracks in x" % path)
    return rows, components, blockages, tracks


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF")
    parser.add_argument("--def", dest="def_path", required=True, help="edited, legalised DEF")
    parser.add_argument("--new", required=True, help="file of the new cells' names")
    parser.add_argument("--nets", required=True, help="file of the ECO's nets")
    parser.add_argument("--moves", required=True, help="Tcl file of moves")
    parser.add_argument("--free", required=True, help="file of nets left free to move")
    parser.add_argument("--rows", type=int, default=12, help="rows searched on each side")
    parser.add_argument("--reach", type=int, default=40000, help="distance searched along a row")
    args = parser.parse_args()

    widths = split.layer_widths(args.tech_lef)
    vias = read_vias(args.tech_lef)
    macros = read_macros(args.lef)
    rows, components, blockages, (track_start, track_step) = read_design(args.def_path)
    with open(args.new) as stream:
        new = [line.strip() for line in stream if line.strip()]
    with open(args.nets) as stream:
        eco_nets = set(line.strip() for line in stream if line.strip())
    for name in new:
        if name not in components:
            fail("new cell %s is not placed in the DEF" % name)
        if components[name][0] not in macros:
            fail("no LEF view of %s" % components[name][0])

    # held wiring on Metal1 and Metal2
    index = Index()
    _, _, nets, order, _ = split.read_def(args.def_path)
    for name in order:
        if name in eco_nets:
            continue
        _, wiring = split.split_entry(nets[name])
        if not wiring:
            continue
        shapes, net_vias = split.wiring_shapes(wiring, widths, name)
        for layer, x1, y1, x2, y2 in shapes:
            if layer in ("Metal1", "Metal2"):
                index.add(layer, (x1, y1, x2, y2), name)
        for layer, via, x, y in net_vias:
            if via not in vias:
                fail("net %s: via %s is not in the technology LEF" % (name, via))
            for via_layer, x1, y1, x2, y2 in vias[via]:
                index.add(via_layer, (x + x1, y + y1, x + x2, y + y2), name)
    del nets

    # occupied sites, a row at a time: row y -> sorted spans [x1, x2)
    row_height = 3780
    segments = defaultdict(list)
    for y, orient, x0, count, step in rows:
        segments[y].append((orient, x0, x0 + count * step, step))
    row_ys = sorted(segments)

    def rows_under(y1, y2):
        low = bisect.bisect_left(row_ys, y1 - row_height + 1)
        high = bisect.bisect_left(row_ys, y2)
        return row_ys[low:high]

    occupied = defaultdict(list)
    for name, (master, x, y, orient, status) in components.items():
        if master not in macros or macros[master]["size"] is None:
            fail("no LEF size of %s" % master)
        width, cell_height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, cell_height = cell_height, width
        for row_y in rows_under(y, y + cell_height):
            occupied[row_y].append((x, x + width, name))
    for x1, y1, x2, y2 in blockages:
        for row_y in rows_under(y1, y2):
            occupied[row_y].append((x1, x2, None))
    for spans in occupied.values():
        spans.sort(key=lambda span: (span[0], span[1]))

    def place_shapes(master, x, y, orient):
        width, cell_height = macros[master]["size"]
        metal1 = [transform(box, x, y, orient, width, cell_height) for box in macros[master]["metal1"]]
        pins = {pin: [transform(box, x, y, orient, width, cell_height) for box in boxes]
                for pin, boxes in macros[master]["pins"].items()}
        return metal1, pins

    def shut(master, x, y, orient):
        """Whether the cell is shut in at this site."""
        metal1, pins = place_shapes(master, x, y, orient)
        for box in metal1:
            if index.hits("Metal1", grow(box, M1_SPACING)):
                return True
        for pin, boxes in pins.items():
            reachable = False
            for box in boxes:
                first = (box[0] - track_start + track_step - 1) // track_step
                last = (box[2] - track_start) // track_step
                for k in range(first, last + 1):
                    column_x = track_start + k * track_step
                    pad = (column_x - 100 - M2_SPACING, box[1] - M2_SPACING,
                           column_x + 100 + M2_SPACING, box[3] + M2_SPACING)
                    if not index.hits("Metal2", pad):
                        reachable = True
                        break
                if reachable:
                    break
            if not reachable:
                return True
        return False

    def free_at(row_y, x1, x2, ignore):
        if not any(x0 <= x1 and x2 <= x_end for _, x0, x_end, _ in segments[row_y]):
            return False
        for a, b, name in occupied[row_y]:
            if a >= x2:
                break
            if b > x1 and name != ignore:
                return False
        return True

    def occupy(name, master, x, y, add):
        width, cell_height = macros[master]["size"]
        for row_y in rows_under(y, y + cell_height):
            spans = occupied[row_y]
            if add:
                spans.append((x, x + width, name))
                spans.sort(key=lambda span: (span[0], span[1]))
            else:
                spans[:] = [span for span in spans if span[2] != name]

    moves = []
    unmoved = []
    open_before = 0
    distances = []
    for name in new:
        master, x, y, orient, status = components[name]
        if not shut(master, x, y, orient):
            open_before += 1
            continue
        width = macros[master]["size"][0]
        if y not in segments:
            fail("new cell %s is not on a row" % name)
        position = row_ys.index(y)
        candidates = []
        for row_y in row_ys[max(0, position - args.rows):position + args.rows + 1]:
            for row_orient, row_x0, row_x1, step in segments[row_y]:
                start = row_x0 + max(0, (x - args.reach - row_x0) // step) * step
                for site_x in range(start, min(row_x1 - width, x + args.reach) + 1, step):
                    candidates.append((abs(site_x - x) + abs(row_y - y), site_x, row_y, row_orient))
        candidates.sort()
        for distance, site_x, row_y, row_orient in candidates:
            if not free_at(row_y, site_x, site_x + width, name):
                continue
            if shut(master, site_x, row_y, row_orient):
                continue
            occupy(name, master, x, y, False)
            occupy(name, master, site_x, row_y, True)
            components[name] = [master, site_x, row_y, row_orient, status]
            moves.append((name, site_x, row_y, row_orient))
            distances.append(distance)
            break
        else:
            unmoved.append(name)

    # nets near the new cells' pins, where they now stand
    free = set()
    for name in new:
        master, x, y, orient, _ = components[name]
        metal1, pins = place_shapes(master, x, y, orient)
        for boxes in pins.values():
            for box in boxes:
                for layer in ("Metal1", "Metal2"):
                    free.update(net for _, net in index.hits(layer, grow(box, NEAR)))
        for box in metal1:
            free.update(net for _, net in index.hits("Metal1", grow(box, M1_SPACING)))

    orients = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
    with open(args.moves, "w") as out:
        out.write("# written by scripts/eco_spots.py: new cells to open sites\n")
        for name, site_x, row_y, row_orient in moves:
            out.write("::eco_move {%s} %d %d %s\n" % (name, site_x, row_y, orients[row_orient]))
    with open(args.free, "w") as out:
        for net in sorted(free):
            out.write(net + "\n")
    print("eco_spots: %d new cells, %d on open sites, %d moved (largest move %.1f um), %d left shut; "
          "%d nets near their pins left free to move"
          % (len(new), open_before, len(moves), max(distances, default=0) / 1000.0, len(unmoved), len(free)))
    for name in unmoved:
        print("eco_spots: no open site found for %s" % name)


if __name__ == "__main__":
    main()
