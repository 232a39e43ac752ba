#!/usr/bin/env python3
"""Route only an ECO's nets, with every other wire held where it is.

The detailed router moves routed neighbours to make way for new wires,
and neither a do-not-touch mark nor a fixed wire type stops it. So the
ECO's nets are routed in a scratch copy of the design in which every
other routed net is a special net, its wires drawn as special shapes of
exactly the same rectangles and vias, which the router keeps as they are.
Their routing is then spliced into the edited design, whose other nets
keep their original wiring text.

    hold    edited DEF -> scratch DEF: nets with wiring become special
            nets; the nets without wiring, which must be the ECO's list,
            stay ordinary nets to be routed, and so do the listed free
            nets near the new cells' pins, with their wiring, which the
            router may move to reach those pins. Held as special nets,
            clock nets lose their non-default spacing and the distance
            that the router keeps from clock wires, and new wires fill the
            free tracks beside them (run eco1-09: 1.8 pF more coupling on
            the clock nets, 0.11 ns more insertion). So the track on each
            side of every long clock wire is blocked, where no other
            wire lies near it.
    splice  edited DEF + routed scratch DEF -> DEF with the ECO's nets'
            wiring from the scratch DEF and all else from the edited DEF.

A net of the edited DEF is an entry of its NETS section. A regular wire
segment of width w reaches w/2 past each end point, unless the point
gives its own extension; a special shape is written as the rectangle that
the segment covers, so the held geometry is the same (see even_pieces).
"""

import argparse
import hashlib
import re
import sys

GRID = 5   # manufacturing grid in database units
POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)")


def fail(message):
    print("eco_route_split: ERROR: " + message, file=sys.stderr)
    sys.exit(1)


def layer_widths(lef_path):
    """Default wire width of each routing layer of a technology LEF, in microns."""
    widths = {}
    layer = None
    routing = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = words[1]
                routing = False
            elif layer is not None and words[0] == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
            elif layer is not None and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
            elif layer is not None and routing and words[0] == "WIDTH" and len(words) == 3 \
                    and words[2] == ";" and layer not in widths:
                widths[layer] = float(words[1])
    if not widths:
        fail("no routing layer widths in %s" % lef_path)
    return widths


def read_def(path):
    """Lines before SPECIALNETS, special net entries, net entries (in
    order, keyed by name), and the lines after END NETS."""
    head, specials, nets, tail = [], [], {}, []
    order = []
    section = "head"
    entry = None
    declared = {}
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section in ("head", "head_after_special", "tail") and re.match(r"^(SPECIALNETS|NETS) \d+ ;$", stripped):
                kind, count = stripped.split()[:2]
                declared[kind] = int(count)
                if section == "tail" and kind == "SPECIALNETS":
                    fail("%s: SPECIALNETS after NETS" % path)
                section = "special" if kind == "SPECIALNETS" else "nets"
                continue
            if section == "head":
                head.append(line)
            elif section == "tail":
                tail.append(line)
            elif stripped in ("END SPECIALNETS", "END NETS"):
                if entry is not None:
                    fail("%s: entry not ended before %s" % (path, stripped))
                section = "tail" if stripped == "END NETS" else "head_after_special"
            elif section == "head_after_special":
                if stripped:
                    fail("%s: unexpected line between SPECIALNETS and NETS: %s" % (path, stripped[:60]))
            else:
                if entry is None:
                    if not stripped.startswith("- "):
                        fail("%s: unexpected line in %s: %s" % (path, section, stripped[:60]))
                    entry = []
                entry.append(line)
                if stripped.endswith(";"):
                    if section == "special":
                        specials.append(entry)
                    else:
                        name = entry[0].split()[1]
                        if name in nets:
                            fail("%s: net %s twice" % (path, name))
                        nets[name] = entry
                        order.append(name)
                    entry = None
    if section != "tail":
        fail("%s: no END NETS" % path)
    if declared.get("SPECIALNETS", 0) != len(specials) or declared.get("NETS") != len(nets):
        fail("%s: section counts differ from their entries" % path)
    return head, specials, nets, order, tail


def split_entry(lines):
    """Connections and properties before the wiring, and the wiring text."""
    text = " ".join(line.strip() for line in lines)
    if not text.endswith(";"):
        fail("entry without ';': %s" % text[:80])
    text = text[:-1]
    position = text.find("+ ROUTED")
    if position < 0:
        return text.strip(), ""
    return text[:position].strip(), text[position:].strip()


def connections_and_use(head):
    """The connection list and the USE of a net's head, with every other
    property refused, since the special copy would lose it."""
    props = head.split(" + ")
    connections = props[0]
    use = None
    for prop in props[1:]:
        words = prop.split()
        if words[0] == "USE" and len(words) == 2:
            use = words[1]
        elif words[0] == "NONDEFAULTRULE" and len(words) == 2:
            pass   # widths of the rule equal the default ones; checked below
        else:
            fail("unknown net property '+ %s'" % prop)
    return connections, use


def wiring_shapes(wiring, widths, name):
    """Rectangles (layer, x1, y1, x2, y2) and vias (layer, via, x, y) of
    a regular net's wiring, in database units."""
    shapes = []
    vias = []
    statements = re.split(r"\s*(?:\+ ROUTED|\bNEW)\s+", " " + wiring)
    for statement in statements:
        if not statement.strip():
            continue
        tokens = re.findall(r"\([^)]*\)|\S+", statement)
        layer = tokens.pop(0)
        if layer not in widths:
            fail("net %s: wire on %s, which is no routing layer" % (name, layer))
        width = int(round(widths[layer] * 1000))
        previous = None
        after_via = False
        index = 0
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token in ("TAPER",):
                continue
            if token == "TAPERRULE":
                index += 1
                continue
            if token.startswith("("):
                if after_via:
                    fail("net %s: wire goes on after a via in one statement" % name)
                match = POINT.fullmatch(token)
                if not match:
                    fail("net %s: cannot read point %s" % (name, token))
                x = previous[0] if match.group(1) == "*" else int(match.group(1))
                y = previous[1] if match.group(2) == "*" else int(match.group(2))
                extension = width // 2 if match.group(3) is None else int(match.group(3))
                if previous is not None:
                    (x0, y0, e0) = previous
                    if x0 != x and y0 != y:
                        fail("net %s: diagonal segment" % name)
                    half = width // 2
                    if y0 == y:
                        low, high = (x0, e0), (x, extension)
                        if x < x0:
                            low, high = high, low
                        shapes.append((layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                    else:
                        low, high = (y0, e0), (y, extension)
                        if y < y0:
                            low, high = high, low
                        shapes.append((layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                previous = (x, y, extension)
            elif token == "RECT":
                box = tokens[index]
                index += 1
                numbers = box.strip("()").split()
                if previous is None or len(numbers) != 4:
                    fail("net %s: cannot read RECT %s" % (name, box))
                dx1, dy1, dx2, dy2 = (int(value) for value in numbers)
                shapes.append((layer, previous[0] + dx1, previous[1] + dy1,
                               previous[0] + dx2, previous[1] + dy2))
            elif token in ("MASK", "VIRTUAL") or token.startswith("+"):
                fail("net %s: wiring token %s is not handled" % (name, token))
            else:
                if previous is None:
                    fail("net %s: via %s without a point" % (name, token))
                vias.append((layer, token, previous[0], previous[1]))
                after_via = True
    return shapes, vias


def read_vias(lef_path):
    """Rectangles of each via of a technology LEF by layer, in database
    units (1000 a micron)."""
    vias = {}
    name = None
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2 and words[-1] != ";":
                name = words[1]
                vias[name] = []
                layer = None
            elif name is not None and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
            elif name is not None and words[0] == "LAYER":
                layer = words[1].rstrip(";")
            elif name is not None and words[0] == "RECT" and layer is not None:
                x1, y1, x2, y2 = (int(round(float(value) * 1000)) for value in words[1:5])
                vias[name].append((layer, x1, y1, x2, y2))
    if not vias:
        fail("no vias in %s" % lef_path)
    return vias


def covered(layer, box, shapes, via_boxes):
    """Whether one shape of the net on the layer holds the whole box."""
    x1, y1, x2, y2 = box
    for other in list(shapes) + via_boxes:
        if other[0] == layer and other[1] <= x1 and other[2] <= y1 and other[3] >= x2 and other[4] >= y2:
            return True
    return False


def even_pieces(shape, shapes, via_boxes, name):
    """A special rectangle is kept as a path along its centre line, so one
    of its sides must be even. A patch whose sides are both odd is drawn
    as two overlapping rectangles, each one grid step (5 units) shorter,
    whose union is the patch, so that every edge stays where it is. A patch
    one grid step wide grows by a step into another shape of its own net,
    which leaves the net's outline as it is."""
    layer, x1, y1, x2, y2 = shape
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [(layer, x1, y1, x2, y2)]
    if x2 - x1 > GRID:
        return [(layer, x1, y1, x2 - GRID, y2), (layer, x1 + GRID, y1, x2, y2)]
    if y2 - y1 > GRID:
        return [(layer, x1, y1, x2, y2 - GRID), (layer, x1, y1 + GRID, x2, y2)]
    fail("net %s: a patch of %d by %d on %s" % (name, x2 - x1, y2 - y1, layer))


def even_shape(shape, shapes, via_boxes, name):
    layer, x1, y1, x2, y2 = shape
    if (x2 - x1) % 2 == 0 or (y2 - y1) % 2 == 0:
        return [shape]
    if min(x2 - x1, y2 - y1) > GRID:
        return even_pieces(shape, shapes, via_boxes, name)
    others = [other for other in shapes if other != shape]
    if x2 - x1 == GRID:
        grown = [((x1 - GRID, y1, x1, y2), (layer, x1 - GRID, y1, x2, y2)),
                 ((x2, y1, x2 + GRID, y2), (layer, x1, y1, x2 + GRID, y2))]
    else:
        grown = []
    if y2 - y1 == GRID:
        grown += [((x1, y1 - GRID, x2, y1), (layer, x1, y1 - GRID, x2, y2)),
                  ((x1, y2, x2, y2 + GRID), (layer, x1, y1, x2, y2 + GRID))]
    for strip, bigger in grown:
        if covered(layer, strip, others, via_boxes):
            return even_pieces(bigger, shapes, via_boxes, name)
    fail("net %s: a patch of %d by %d on %s at (%d %d) meets no other shape of its net"
         % (name, x2 - x1, y2 - y1, layer, x1, y1))


def special_entry(name, connections, use, shapes, vias, via_shapes):
    lines = ["    %s" % connections + (" + USE %s" % use if use else "")]
    via_boxes = []
    for layer, via, x, y in vias:
        if via not in via_shapes:
            fail("net %s: via %s is not in the technology LEF" % (name, via))
        via_boxes += [(via_layer, x + x1, y + y1, x + x2, y + y2) for via_layer, x1, y1, x2, y2 in via_shapes[via]]
    for shape in shapes:
        for piece in even_shape(shape, shapes, via_boxes, name):
            lines.append("      + RECT %s ( %d %d ) ( %d %d )" % piece)
    for layer, via, x, y in vias:
        lines.append("      + ROUTED %s 0 ( %d %d ) %s" % (layer, x, y, via))
    return "\n".join(lines) + " ;\n"


def ndr_widths_default(head_lines, widths):
    """Each non-default rule's layer widths must equal the defaults, since
    the held copies of its nets are drawn at the default width."""
    rule = None
    for line in head_lines:
        words = line.split()
        if words[:1] == ["NONDEFAULTRULES"]:
            rule = ""
        elif words[:1] == ["END"] and words[1:2] == ["NONDEFAULTRULES"]:
            rule = None
        elif rule is not None and len(words) >= 5 and words[0] == "+" and words[1] == "LAYER" \
                and words[3] == "WIDTH":
            layer, width = words[2], int(words[4])
            if layer in widths and width != int(round(widths[layer] * 1000)):
                fail("non-default width %d on %s differs from the default" % (width, layer))


def hold(args):
    widths = layer_widths(args.lef)
    via_shapes = read_vias(args.lef)
    head, specials, nets, order, tail = read_def(args.edited)
    if not any(line.strip() == "UNITS DISTANCE MICRONS 1000 ;" for line in head):
        fail("%s: database units are not 1000 a micron" % args.edited)
    ndr_widths_default(head, widths)
    listed = read_names(args.nets)
    free = read_names(args.free) if args.free else set()
    routed_names, held = [], []
    free_used = set()
    unrouted_other = 0
    clock_shapes, all_shapes = [], []
    for name in order:
        entry_head, wiring = split_entry(nets[name])
        if name in listed:
            if wiring:
                fail("net %s of the ECO's list still has wiring" % name)
            routed_names.append(name)
            continue
        connections, use = connections_and_use(entry_head)
        if wiring and args.clock_keepout:
            shapes, vias = wiring_shapes(wiring, widths, name)
            all_shapes.extend(shape + (name,) for shape in shapes)
            for layer, via, x, y in vias:
                all_shapes.extend((via_layer, x + x1, y + y1, x + x2, y + y2, name)
                                  for via_layer, x1, y1, x2, y2 in via_shapes.get(via, ()))
            if use == "CLOCK" and name not in free:
                clock_shapes.extend(shape + (name,) for shape in shapes)
        if name in free or (use in args.free_use and wiring):
            free_used.add(name)
            routed_names.append(name)
            continue
        if not wiring:
            unrouted_other += 1
            if connections.count("(") >= 2:
                fail("net %s has two or more pins and no wiring, and is not in the ECO's list" % name)
        shapes, vias = wiring_shapes(wiring, widths, name)
        held.append(special_entry(name, connections, use, shapes, vias, via_shapes))
    missing = (listed | free) - set(nets)
    if missing:
        fail("%d listed nets are not in the DEF, such as %s" % (len(missing), sorted(missing)[0]))
    keepouts = clock_keepouts(clock_shapes, all_shapes, widths) if args.clock_keepout else []
    head = add_blockages(head, keepouts)
    with open(args.out, "w") as out:
        out.writelines(head)
        out.write("SPECIALNETS %d ;\n" % (len(specials) + len(held)))
        for entry in specials:
            out.writelines(entry)
        out.writelines(held)
        out.write("END SPECIALNETS\n")
        out.write("NETS %d ;\n" % len(routed_names))
        for name in routed_names:
            out.writelines(nets[name])
        out.write("END NETS\n")
        out.writelines(tail)
    with open(args.free_out, "w") as out:
        for name in sorted(free_used):
            out.write(name + "\n")
    print("eco_route_split hold: %d nets to route, %d routed nets free to move (%d of them by their use), "
          "%d held as special nets (%d of them without wiring)"
          % (len(listed), len(free_used), len(free_used - free), len(held), unrouted_other))
    if args.clock_keepout:
        print("eco_route_split hold: %d blockages beside clock wires, %.0f um long in all"
              % (len(keepouts), sum(max(b[3] - b[1], b[4] - b[2]) for b in keepouts) / 1000.0))


def read_names(path):
    with open(path) as stream:
        return set(line.strip() for line in stream if line.strip())


# Metal2 is left open, since new cells reach their pins through it.
PITCH = {"Metal3": (480, 420), "Metal4": (480, 420), "Metal5": (480, 420)}
KEEPOUT_FROM = 5000   # clock segments at least this long get blocked tracks beside them
KEEPOUT_SPACING = 210
KEEPOUT_LEAST = 1000


def clock_keepouts(clock_shapes, all_shapes, widths):
    """Layer blockages on the track beside each long clock segment, cut
    back wherever any routed shape comes within the spacing of them."""
    index = {}
    bucket = 5000
    for shape in all_shapes:
        layer, x1, y1, x2, y2 = shape[:5]
        for bx in range(x1 // bucket, x2 // bucket + 1):
            for by in range(y1 // bucket, y2 // bucket + 1):
                index.setdefault((layer, bx, by), []).append(shape)
    keepouts = []
    for layer, x1, y1, x2, y2, name in clock_shapes:
        if layer not in PITCH:
            continue
        horizontal = x2 - x1 >= y2 - y1
        length = (x2 - x1) if horizontal else (y2 - y1)
        if length < KEEPOUT_FROM:
            continue
        half = int(round(widths[layer] * 1000)) // 2
        for side in (-1, 1):
            if horizontal:
                centre = (y1 + y2) // 2 + side * PITCH[layer][1]
                strip = (x1, centre - half, x2, centre + half)
            else:
                centre = (x1 + x2) // 2 + side * PITCH[layer][0]
                strip = (centre - half, y1, centre + half, y2)
            near = (strip[0] - KEEPOUT_SPACING, strip[1] - KEEPOUT_SPACING,
                    strip[2] + KEEPOUT_SPACING, strip[3] + KEEPOUT_SPACING)
            cuts = []
            seen = set()
            for bx in range(near[0] // bucket, near[2] // bucket + 1):
                for by in range(near[1] // bucket, near[3] // bucket + 1):
                    for other in index.get((layer, bx, by), ()):
                        if id(other) in seen:
                            continue
                        seen.add(id(other))
                        if other[1] < near[2] and other[3] > near[0] and other[2] < near[3] and other[4] > near[1]:
                            if horizontal:
                                cuts.append((other[1] - KEEPOUT_SPACING, other[3] + KEEPOUT_SPACING))
                            else:
                                cuts.append((other[2] - KEEPOUT_SPACING, other[4] + KEEPOUT_SPACING))
            low, high = (strip[0], strip[2]) if horizontal else (strip[1], strip[3])
            position = low
            for cut_low, cut_high in sorted(cuts) + [(high, high)]:
                end = min(cut_low, high)
                if end - position >= KEEPOUT_LEAST:
                    # ends on the manufacturing grid
                    a = -(-position // GRID) * GRID
                    b = end // GRID * GRID
                    if horizontal:
                        keepouts.append((layer, a, strip[1], b, strip[3]))
                    else:
                        keepouts.append((layer, strip[0], a, strip[2], b))
                position = max(position, cut_high)
                if position >= high:
                    break
    return keepouts


def add_blockages(head, keepouts):
    """The head's lines with the keep-outs added to its BLOCKAGES section."""
    if not keepouts:
        return head
    out = []
    inside = False
    found = False
    for line in head:
        words = line.split()
        if words[:1] == ["BLOCKAGES"]:
            out.append("BLOCKAGES %d ;\n" % (int(words[1]) + len(keepouts)))
            inside = found = True
            continue
        if inside and words[:2] == ["END", "BLOCKAGES"]:
            for layer, x1, y1, x2, y2 in keepouts:
                out.append("    - LAYER %s RECT ( %d %d ) ( %d %d ) ;\n" % (layer, x1, y1, x2, y2))
            inside = False
        out.append(line)
    if not found:
        fail("the edited design has no BLOCKAGES section")
    return out


def digest(lines):
    return hashlib.sha256("".join(lines).encode()).hexdigest()


def section(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = index
        elif start is not None and line.strip() == "END " + name:
            end = index
            break
    return lines[start:end + 1] if start is not None and end is not None else []


def splice(args):
    head, specials, nets, order, tail = read_def(args.edited)
    routed_head, _, routed_nets, routed_order, routed_tail = read_def(args.routed)
    with open(args.nets) as stream:
        listed = [line.strip() for line in stream if line.strip()]
    free = read_names(args.free) - set(listed) if args.free else set()
    # The scratch session may add no cell, pin or blockage of its own.
    for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES"):
        # a port of a held net is marked special in the scratch design,
        # which also has blockages beside the clock wires
        routed_section = [line.replace(" + SPECIAL", "") for line in section(routed_head, name)]
        if name == "BLOCKAGES":
            routed_section = [line for line in routed_section if not line.strip().startswith("- LAYER")]
            routed_section = [re.sub(r"^BLOCKAGES \d+", "BLOCKAGES", line) for line in routed_section]
            edited_section = [re.sub(r"^BLOCKAGES \d+", "BLOCKAGES", line) for line in section(head, name)
                              if not line.strip().startswith("- LAYER")]
            if digest(edited_section) != digest(routed_section):
                fail("the placement blockages of the routed scratch design differ from the edited ones")
            continue
        if digest(section(head, name)) != digest(routed_section):
            fail("the %s section of the routed scratch design differs from the edited one" % name)
    if set(routed_order) != set(listed) | free:
        fail("the routed scratch design's nets differ from the ECO's and the free ones (%d against %d)"
             % (len(routed_order), len(listed) + len(free)))
    moved = 0
    for name in free:
        old_head, old_wiring = split_entry(nets[name])
        new_head, new_wiring = split_entry(routed_nets[name])
        if old_head.split(" + ")[0] != new_head.split(" + ")[0]:
            fail("net %s: connections changed in the scratch session" % name)
        if not new_wiring:
            fail("free net %s lost its wiring in the scratch session" % name)
        if new_wiring != old_wiring:
            moved += 1
        nets[name] = routed_nets[name]
    unrouted = []
    for name in listed:
        old_head, old_wiring = split_entry(nets[name])
        new_head, new_wiring = split_entry(routed_nets[name])
        if old_wiring:
            fail("net %s had wiring in the edited design" % name)
        if old_head.split(" + ")[0] != new_head.split(" + ")[0]:
            fail("net %s: connections changed in the scratch session" % name)
        if not new_wiring and old_head.count("(") >= 2:
            unrouted.append(name)
        nets[name] = routed_nets[name]
    if unrouted:
        fail("%d nets of the ECO's list are left without wiring, such as %s" % (len(unrouted), unrouted[0]))
    with open(args.out, "w") as out:
        out.writelines(head)
        out.write("SPECIALNETS %d ;\n" % len(specials))
        for entry in specials:
            out.writelines(entry)
        out.write("END SPECIALNETS\n")
        out.write("NETS %d ;\n" % len(order))
        for name in order:
            out.writelines(nets[name])
        out.write("END NETS\n")
        out.writelines(tail)
    print("eco_route_split splice: wiring of %d ECO nets and %d free nets taken from %s; %d free nets moved"
          % (len(listed), len(free), args.routed, moved))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--lef", required=True, help="technology LEF")
    hold_parser.add_argument("--edited", required=True, help="DEF of the edited design")
    hold_parser.add_argument("--nets", required=True, help="file of the ECO's nets, one a line")
    hold_parser.add_argument("--free", help="file of routed nets that stay free to move")
    hold_parser.add_argument("--free-use", action="append", default=[],
                             help="routed nets of this use (such as CLOCK) stay free to move too")
    hold_parser.add_argument("--free-out", required=True, help="file of all nets left free to move")
    hold_parser.add_argument("--clock-keepout", action="store_true",
                             help="block the track beside each long clock wire where it is free")
    hold_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--edited", required=True)
    splice_parser.add_argument("--routed", required=True, help="DEF of the routed scratch design")
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--free", help="file of routed nets that were free to move")
    splice_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
