#!/usr/bin/env python3
"""Plan a functional ECO: the cell edits that turn a routed netlist into
the function of a netlist synthesised from changed RTL.

Both netlists are simulated with the same random values on every
register, clock gate and macro output and on every input port, with the
test pins held low as in functional mode. A register, clock gate or macro
input, or an output port, whose value differs between the two is a changed
endpoint. Its logic cone is copied from the new netlist, down to the first
nets whose values a net of the routed netlist already carries, and the
routed cells that then drive nothing are removed. The sign-off's
equivalence check proves the result; the simulation only finds the edits.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

import netlist as nl

# Ports that only the layout's scan uses; every other input is random.
HELD_LOW = ("scan_en",)


# Liberty functions to Python

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def compile_function(text, inputs):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError("cannot read function '%s'" % text)
        tokens.append(match.group(1))
        position = match.end()
    index = [0]

    def peek():
        return tokens[index[0]] if index[0] < len(tokens) else None

    def take():
        index[0] += 1
        return tokens[index[0] - 1]

    def factor():
        token = take()
        if token == "!":
            result = "(MASK ^ %s)" % factor()
        elif token == "(":
            result = "(%s)" % expression()
            if take() != ")":
                raise ValueError("unbalanced function '%s'" % text)
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        elif token in inputs:
            result = "v[%d]" % inputs.index(token)
        else:
            raise ValueError("unknown pin %s in '%s'" % (token, text))
        while peek() == "'":
            take()
            result = "(MASK ^ %s)" % result
        return result

    def conjunction():
        result = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = "(%s & %s)" % (result, factor())
        return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = "(%s ^ %s)" % (result, conjunction())
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = "(%s | %s)" % (result, exclusive())
        return result

    body = expression()
    if index[0] != len(tokens):
        raise ValueError("trailing tokens in '%s'" % text)
    return body


class Model:
    """A netlist with its cells sorted into boundary and logic"""

    def __init__(self, design, cells, label):
        self.design = design
        self.cells = cells
        self.label = label
        self.functions = {}

    def kind(self, instance):
        cell = self.cells[self.design.instances[instance][0]]
        if cell.sequential or cell.clock_gate:
            return "boundary"
        outputs = cell.outputs()
        if not outputs:
            return "sink"
        if all(pin in cell.functions for pin in outputs):
            return "logic"
        return "boundary"

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            cell = self.cells[cell_name]
            inputs = cell.inputs()
            body = compile_function(cell.functions[pin], inputs)
            self.functions[key] = (inputs, eval("lambda v, MASK: " + body))
        return self.functions[key]


# Patterns come in blocks of 256, each with its own chance of a one, so
# that wide AND and OR terms are also seen both ways.
BLOCK = 256
BIASES = (("and", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 8), ("or", 8))


def boundary_value(seed, width, key):
    generator = random.Random("%d/%s" % (seed, key))
    value = 0
    for block in range(0, width, BLOCK):
        operation, count = BIASES[(block // BLOCK) % len(BIASES)]
        bits = generator.getrandbits(BLOCK)
        for _ in range(count - 1):
            other = generator.getrandbits(BLOCK)
            bits = bits & other if operation == "and" else bits | other
        value |= bits << block
    return value


def simulate(model, seed, width):
    """Value of every net bit, as a bit-parallel integer"""
    design = model.design
    mask = (1 << width) - 1
    values = {}

    def source_value(bit):
        kind, *where = design.driver(bit)
        if kind == "const":
            return mask if where[0] == "1" else 0
        if kind == "port":
            port = re.sub(r"\[\d+\]$", "", where[0])
            return 0 if port in HELD_LOW else boundary_value(seed, width, "port:" + where[0])
        if kind == "none":
            return 0
        return None

    # boundary outputs and ports first
    for instance, (cell_name, pins) in design.instances.items():
        if model.kind(instance) != "boundary":
            continue
        cell = model.cells[cell_name]
        for pin in cell.outputs():
            bits = pins.get(pin, [])
            for position, bit in enumerate(bits):
                values[bit] = boundary_value(seed, width, "pin:%s/%s/%d" % (instance, pin, len(bits) - 1 - position))

    # logic in topological order
    logic = [instance for instance in design.instances if model.kind(instance) == "logic"]
    waiting = {}
    users = defaultdict(list)
    ready = []
    for instance in logic:
        cell_name, pins = design.instances[instance]
        count = 0
        for pin in model.cells[cell_name].inputs():
            for bit in pins.get(pin, []):
                root = resolve(design, bit)
                if root not in values and source_value(root) is None:
                    count += 1
                    users[root].append(instance)
        waiting[instance] = count
        if count == 0:
            ready.append(instance)

    def value_of(bit):
        root = resolve(design, bit)
        if root in values:
            return values[root]
        value = source_value(root)
        return 0 if value is None else value

    done = 0
    while ready:
        instance = ready.pop()
        done += 1
        cell_name, pins = design.instances[instance]
        cell = model.cells[cell_name]
        for pin in cell.outputs():
            inputs, function = model.function(cell_name, pin)
            arguments = [value_of(pins[name][0]) if pins.get(name) else 0 for name in inputs]
            result = function(arguments, mask) & mask
            for bit in pins.get(pin, []):
                values[bit] = result
                for user in users.pop(bit, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
    if done != len(logic):
        stuck = [instance for instance, count in waiting.items() if count > 0][:5]
        nl.fail("%s: combinational loop or undriven logic at %s" % (model.label, ", ".join(stuck)))

    return value_of


class Cone:
    """A net's function over the boundary values that it depends on, for an
    exact comparison where they are few: every combination of them is
    evaluated at once, one pattern for each."""

    def __init__(self, model, limit):
        self.model = model
        self.limit = limit
        self.supports = {}

    def source(self, bit):
        design = self.model.design
        bit = resolve(design, bit)
        kind, *where = design.driver(bit)
        if kind == "const":
            return ("const", 1 if where[0] == "1" else 0), bit
        if kind == "none":
            return ("const", 0), bit
        if kind == "port":
            port = re.sub(r"\[\d+\]$", "", where[0])
            if port in HELD_LOW:
                return ("const", 0), bit
            return ("var", "port:" + where[0]), bit
        instance, label = where
        if self.model.kind(instance) != "logic":
            match = re.fullmatch(r"(.*)\[(\d+)\]", label)
            pin, position = (match.group(1), int(match.group(2))) if match else (label, 0)
            return ("var", "pin:%s/%s/%d" % (instance, pin, position)), bit
        return ("logic", instance, label), bit

    def support(self, bit):
        """boundary values that a net depends on, or None past the limit"""
        source, bit = self.source(bit)
        if source[0] == "const":
            return frozenset()
        if source[0] == "var":
            return frozenset([source[1]])
        if bit in self.supports:
            return self.supports[bit]
        self.supports[bit] = None
        cell_name, pins = self.model.design.instances[source[1]]
        result = set()
        for pin in self.model.cells[cell_name].inputs():
            for in_bit in pins.get(pin, []):
                part = self.support(in_bit)
                if part is None:
                    return None
                result |= part
                if len(result) > self.limit:
                    return None
        self.supports[bit] = frozenset(result)
        return self.supports[bit]

    def evaluate(self, bit, order):
        """values of a net for every combination of the variables in order"""
        width = 1 << len(order)
        mask = (1 << width) - 1
        patterns = {}
        for index, key in enumerate(order):
            block = (1 << (1 << index)) - 1
            value = 0
            for start in range(1 << index, width, 2 << index):
                value |= block << start
            patterns[key] = value
        memo = {}

        def value_of(bit):
            source, bit = self.source(bit)
            if source[0] == "const":
                return mask if source[1] else 0
            if source[0] == "var":
                return patterns[source[1]]
            if bit in memo:
                return memo[bit]
            cell_name, pins = self.model.design.instances[source[1]]
            label = source[2]
            inputs, function = self.model.function(cell_name, label)
            arguments = [value_of(pins[name][0]) if pins.get(name) else 0 for name in inputs]
            memo[bit] = function(arguments, mask) & mask
            return memo[bit]

        return value_of(bit)


def exactly_equal(first, first_bit, second, second_bit, most=None):
    """False where the two nets depend on different values, True or False
    where they depend on at most most values (by default the cones' limit),
    else None. Where synthesis left a redundant input on one side, equal
    nets read as different: they are then not reused, which costs cells
    but never a wrong function."""
    first_support = first.support(first_bit)
    second_support = second.support(second_bit)
    if first_support is None or second_support is None:
        return None
    if first_support != second_support:
        return False
    order = sorted(first_support)
    if len(order) > (most if most is not None else min(first.limit, second.limit)):
        return None
    return first.evaluate(first_bit, order) == second.evaluate(second_bit, order)


def resolve(design, bit):
    seen = set()
    while bit in design.aliases:
        if bit in seen:
            break
        seen.add(bit)
        bit = design.aliases[bit]
    return bit


def endpoints(model):
    """(instance, pin) of every non-clock input of a boundary cell, and the output ports"""
    design = model.design
    result = []
    for instance, (cell_name, pins) in design.instances.items():
        if model.kind(instance) != "boundary":
            continue
        cell = model.cells[cell_name]
        clocks = set(cell.clock_pins)
        if cell.clock_gate and cell.gate_pins.get("clock"):
            clocks.add(cell.gate_pins["clock"])
        for pin in cell.inputs():
            if pin in clocks or not pins.get(pin):
                continue
            if re.match(r"A_CLK$|A_BIST_CLK$", pin):
                continue
            result.append((instance, pin))
    return result


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        nl.fail("name %r can't be written as a Tcl word" % text)
    return "{%s}" % text


def tcl_source(spec):
    if "instance" in spec:
        return "{pin %s %s}" % (tcl_word(spec["instance"]), tcl_word(spec["pin"]))
    if "port" in spec:
        return "{port %s}" % tcl_word(spec["port"])
    if "new_net" in spec:
        return "{new %s}" % tcl_word(spec["new_net"])
    return "{constant %d}" % spec["constant"]


def tcl_plan(plan):
    """The edits as Tcl lists, for the ECO script to source"""
    lines = ["# Written by scripts/eco_plan.py: %d random patterns, seed %d" % (plan["patterns"], plan["seed"])]
    lines.append("set eco_new_cells {")
    for cell in plan["new_cells"]:
        inputs = " ".join("%s %s" % (tcl_word(pin), tcl_source(spec)) for pin, spec in sorted(cell["inputs"].items()))
        outputs = " ".join("%s %s" % (tcl_word(pin), tcl_word(net)) for pin, net in sorted(cell["outputs"].items()))
        lines.append("  {%s %s {%s} {%s}}" % (tcl_word(cell["name"]), cell["master"], inputs, outputs))
    lines.append("}")
    lines.append("set eco_endpoints {")
    for edit in plan["changed_endpoints"]:
        lines.append("  {%s %s %s}" % (tcl_word(edit["instance"]), tcl_word(edit["pin"]), tcl_source(edit["source"])))
    lines.append("}")
    lines.append("set eco_removed {")
    for name in plan["removed_cells"]:
        lines.append("  %s" % tcl_word(name))
    lines.append("}")
    lines.append("set eco_tie_cells {%s %s %s %s}" % (plan["tie_cells"]["0"][0], plan["tie_cells"]["0"][1],
                                                   plan["tie_cells"]["1"][0], plan["tie_cells"]["1"][1]))
    return "\n".join(lines) + "\n"


def read_places(path):
    """Lower-left corner of every component of a DEF, by its netlist name"""
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        nl.fail("no placed components in %s" % path)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout-netlist", required=True, help="netlist of the routed database")
    parser.add_argument("--new-netlist", required=True, help="netlist synthesised from the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--layout-def", required=True, help="DEF of the routed database, for cell places")
    parser.add_argument("--plan", required=True, help="edits, as Tcl lists for the ECO script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--width", type=int, default=4096, help="random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frozen-config",
                        help="sign-off configuration whose [frozen] except must list exactly the removed cells")
    parser.add_argument("--inserted-port", action="append", default=[],
                        help="output port that scan drives in the layout only")
    parser.add_argument("--exact-limit", type=int, default=20,
                        help="most values that a reused net may depend on for an exact comparison")
    parser.add_argument("--max-endpoints", type=int, default=400)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        nl.read_liberty(path, cells)
    try:
        layout = Model(nl.read_netlist(arguments.layout_netlist, cells), cells, "layout")
        new = Model(nl.read_netlist(arguments.new_netlist, cells), cells, "new")
    except nl.NetlistError as error:
        nl.fail(str(error))

    report = []

    # Registers, clock gates and macros must be the same set, clocked the same
    def boundary_set(model):
        return {instance for instance in model.design.instances if model.kind(instance) == "boundary"}

    layout_boundary = boundary_set(layout)
    new_boundary = boundary_set(new)
    missing = sorted(new_boundary - layout_boundary)
    if missing:
        nl.fail("registers, gates or macros of the new netlist not in the layout: %s" % ", ".join(missing[:10]))
    extra = sorted(layout_boundary - new_boundary)
    report.append("boundary cells: %d in the new netlist, %d in the layout" % (len(new_boundary), len(layout_boundary)))
    if extra:
        nl.fail("registers, gates or macros of the layout not in the new netlist: %s" % ", ".join(extra[:10]))

    clock_changes = []
    for instance in sorted(new_boundary):
        cell_name, pins = new.design.instances[instance]
        cell = cells[cell_name]
        if not cell.sequential:
            continue
        for pin in cell.clock_pins:
            if not pins.get(pin):
                continue
            new_gates, new_root = nl.clock_path(new.design, cells, pins[pin][0])
            layout_pins = layout.design.instances[instance][1]
            if not layout_pins.get(pin):
                clock_changes.append(instance)
                continue
            layout_gates, layout_root = nl.clock_path(layout.design, cells, layout_pins[pin][0])
            if new_gates != layout_gates or new_root != layout_root:
                clock_changes.append(instance)
    if clock_changes:
        nl.fail("%d registers change their clock gate or root, which an ECO on the routed tree does not do: %s"
                % (len(clock_changes), ", ".join(clock_changes[:10])))
    report.append("clock paths: every register keeps its gates and root")

    width = arguments.width
    new_value = simulate(new, arguments.seed, width)
    layout_value = simulate(layout, arguments.seed, width)

    # Changed endpoints. An endpoint that the patterns find unchanged is
    # compared exactly as well where it depends on at most 16 values.
    new_small = Cone(new, 16)
    layout_small = Cone(layout, 16)
    new_exact = Cone(new, 2000)
    layout_exact = Cone(layout, 2000)
    exact_changes = 0
    changed = []
    compared = 0
    for instance, pin in endpoints(new):
        new_bits = new.design.instances[instance][1][pin]
        layout_pins = layout.design.instances[instance][1]
        if pin not in layout_pins:
            nl.fail("%s has no pin %s in the layout" % (instance, pin))
        cell = cells[new.design.instances[instance][0]]
        for position, (new_bit, layout_bit) in enumerate(zip(new_bits, layout_pins[pin])):
            # Synthesis ties the test enable of the gates that it infers, and
            # the scan step joins it to test_mode.
            if cell.clock_gate and pin == cell.gate_pins.get("test") and new_value(new_bit) == 0:
                continue
            compared += 1
            differs = new_value(new_bit) != layout_value(layout_bit)
            if not differs and exactly_equal(new_small, new_bit, layout_small, layout_bit) is False:
                differs = True
                exact_changes += 1
            if differs:
                label = pin if len(new_bits) == 1 else "%s[%d]" % (pin, len(new_bits) - 1 - position)
                changed.append((instance, label, new_bit, layout_bit))
    for port, direction in new.design.ports.items():
        if direction != "output" or port in arguments.inserted_port:
            continue
        for bit in new.design.bits(port):
            compared += 1
            if new_value(bit) != layout_value(bit):
                nl.fail("output port %s changes, which this ECO does not handle" % bit)
    report.append("endpoints compared: %d; changed: %d, of which %d were found by the exact comparison"
                  % (compared, len(changed), exact_changes))
    if len(changed) > arguments.max_endpoints:
        nl.fail("%d changed endpoints, more than the %d allowed: the change is not local"
                % (len(changed), arguments.max_endpoints))

    # nets of the layout by value; clock nets are never reused
    mask = (1 << width) - 1
    layout_design = layout.design
    by_value = defaultdict(list)
    for bit, (kind, *where) in layout_design.drivers.items():
        if kind == "cell":
            instance, pin = where
            cell = cells[layout_design.instances[instance][0]]
            if cell.clock_gate:
                continue
            if layout.kind(instance) == "logic" and not cell.inputs():
                continue
        elif kind != "port":
            continue
        if kind == "cell" and bit.startswith(("clknet", "clkbuf")):
            continue
        value = layout_value(bit)
        if value in (0, mask):
            continue
        by_value[value].append((bit, kind, where))

    # stages of buffers and inverters between a net and the root of its tree
    depth = {}

    def tree_depth(bit):
        chain = []
        while bit not in depth:
            kind, *where = layout_design.driver(bit)
            if kind != "cell":
                depth[bit] = 0
                break
            cell_name, pins = layout_design.instances[where[0]]
            repeater = cells[cell_name].repeater()
            if repeater is None or not pins.get(repeater[0]):
                depth[bit] = 0
                break
            chain.append(bit)
            bit = resolve(layout_design, pins[repeater[0]][0])
        base = depth[bit]
        for step, link in enumerate(reversed(chain)):
            depth[link] = base + step + 1
        return depth[chain[0]] if chain else depth[bit]

    def unit(name):
        return name.rsplit(".", 1)[0] if "." in name else ""

    places = read_places(arguments.layout_def)

    refused = [0, 0]
    unproved = []

    def layout_source(value, near, new_bit):
        """net spec of the layout net that carries a value: the one nearest
        to the root of its buffer tree, since the branches arrive late, and
        of those the one that lies nearest to the endpoint"""
        candidates = by_value.get(value)
        if not candidates:
            return None
        target = places.get(near)

        def score(candidate):
            bit, kind, where = candidate
            name = where[0]
            place = places.get(name) if kind == "cell" else None
            if target is None or place is None:
                distance = float("inf")
            else:
                distance = abs(place[0] - target[0]) + abs(place[1] - target[1])
            # An input port's own net feeds only its buffer, which the
            # chip's budget for the port counts on.
            return (tree_depth(bit) if kind == "cell" else len(layout_design.instances), distance, name)

        # A net is taken only if it is proved equal where it depends on few
        # enough values; equal patterns alone can hide a rare difference.
        for bit, kind, where in sorted(candidates, key=score):
            verdict = exactly_equal(new_exact, new_bit, layout_exact, bit, arguments.exact_limit)
            if verdict is False:
                refused[0] += 1
                continue
            if verdict is None:
                refused[1] += 1
                unproved.append("%s for %s" % (bit, new_bit))
            break
        else:
            return None
        if kind == "port":
            return {"port": where[0]}
        return {"instance": where[0], "pin": where[1]}

    new_design = new.design
    created = {}
    new_nets = {}
    constants = []
    tie_cells = {0: None, 1: None}
    for name, cell in cells.items():
        constant = cell.constant()
        if constant is not None and name.startswith("sg13g2_tie"):
            tie_cells[constant] = (name, cell.outputs()[0])

    def net_spec(bit, near):
        bit = resolve(new_design, bit)
        value = new_value(bit)
        # Only a tie cell or a literal gives a constant. Logic that the
        # patterns never saw change is copied, since it may not be constant.
        held = nl.constant_value(new_design, cells, bit)
        if held is not None:
            constants.append(near)
            return {"constant": held}
        spec = layout_source(value, near, bit)
        if spec is not None:
            return spec
        kind, *where = new_design.driver(bit)
        if kind != "cell" or new.kind(where[0]) != "logic":
            nl.fail("no layout net carries %s (%s), and it is not logic" % (bit, kind))
        instance, pin = where
        # Brackets in a new name would read as a bus bit in the DEF and the
        # netlist, which escape only the names that synthesis gave.
        name = arguments.prefix + re.sub(r"[^A-Za-z0-9_.]", "_", instance)
        if instance not in created:
            cell_name, pins = new_design.instances[instance]
            created[instance] = None
            connections = {}
            for input_pin in cells[cell_name].inputs():
                if pins.get(input_pin):
                    connections[input_pin] = net_spec(pins[input_pin][0], near)
            outputs = {}
            for output_pin in cells[cell_name].outputs():
                if pins.get(output_pin):
                    outputs[output_pin] = arguments.prefix + "net_" + re.sub(r"[^A-Za-z0-9_.]", "_", pins[output_pin][0])
            created[instance] = {"name": name, "master": cell_name, "inputs": connections, "outputs": outputs,
                                 "near": near}
        return {"new_net": created[instance]["outputs"][pin]}

    edits = []
    for instance, pin, new_bit, layout_bit in changed:
        spec = net_spec(new_bit, instance)
        edits.append({"instance": instance, "pin": pin, "old_net": layout_bit, "source": spec})

    # cells of the layout that drive nothing once the endpoints are moved
    loads = defaultdict(set)
    for bit, users in layout_design.loads.items():
        for user in users:
            if user[0] == "cell":
                loads[resolve(layout_design, bit)].add((user[1], user[2]))
            else:
                loads[resolve(layout_design, bit)].add(("port", user[1]))
    for edit in edits:
        loads[resolve(layout_design, edit["old_net"])].discard((edit["instance"], edit["pin"]))
    kept = set()
    for spec in [edit["source"] for edit in edits] + [c for cell in created.values() for c in cell["inputs"].values()]:
        if "instance" in spec:
            kept.add(spec["instance"])
    removed = []
    queue = [resolve(layout_design, edit["old_net"]) for edit in edits]
    dead = set()
    while queue:
        bit = queue.pop()
        if loads.get(bit):
            continue
        kind, *where = layout_design.driver(bit)
        if kind != "cell":
            continue
        instance = where[0]
        if instance in dead or instance in kept or layout.kind(instance) != "logic":
            continue
        cell_name, pins = layout_design.instances[instance]
        if any(loads.get(resolve(layout_design, out)) for pin in cells[cell_name].outputs()
               for out in pins.get(pin, [])):
            continue
        dead.add(instance)
        removed.append(instance)
        for pin in cells[cell_name].inputs():
            for in_bit in pins.get(pin, []):
                root = resolve(layout_design, in_bit)
                loads[root].discard((instance, pin))
                queue.append(root)

    plan = {
        "changed_endpoints": edits,
        "new_cells": [cell for cell in created.values()],
        "removed_cells": sorted(removed),
        "tie_cells": {str(value): cell for value, cell in tie_cells.items()},
        "patterns": width,
        "seed": arguments.seed,
    }
    with open(arguments.plan, "w") as handle:
        handle.write(tcl_plan(plan))

    if arguments.frozen_config:
        import tomllib
        with open(arguments.frozen_config, "rb") as handle:
            frozen = tomllib.load(handle).get("frozen", {})
        listed = {name for name in frozen.get("except", []) if "*" not in name}
        wanted = {name.replace("[", "\\[").replace("]", "\\]") for name in removed}
        if listed != wanted:
            with open(arguments.plan + ".except", "w") as handle:
                handle.write("except = [%s]\n" % ", ".join('"%s"' % name.replace("\\", "\\\\")
                                                            for name in sorted(wanted)))
            nl.fail("[frozen] except of %s does not list the %d removed cells (%d listed, %d missing, %d extra); "
                    "the list is in %s.except"
                    % (arguments.frozen_config, len(wanted), len(listed), len(wanted - listed),
                       len(listed - wanted), arguments.plan))
        report.append("frozen except lists the %d removed cells" % len(wanted))

    by_unit = defaultdict(int)
    for edit in edits:
        by_unit[unit(edit["instance"]).split(".g_256")[0]] += 1
    touched = set()
    for edit in edits:
        touched.add(resolve(layout_design, edit["old_net"]))
    for spec in [edit["source"] for edit in edits] + [c for cell in created.values() for c in cell["inputs"].values()]:
        if "instance" in spec:
            pins = layout_design.instances[spec["instance"]][1]
            touched.add(resolve(layout_design, pins[spec["pin"]][0]))
        elif "port" in spec:
            touched.add(spec["port"])
    for instance in removed:
        for bits in layout_design.instances[instance][1].values():
            touched.update(resolve(layout_design, bit) for bit in bits)
    new_nets = {net for cell in created.values() for net in cell["outputs"].values()}
    report.append("new cells: %d; removed cells: %d; constant inputs: %d"
                  % (len(created), len(removed), len(constants)))
    report.append("nets touched: %d of the layout and %d new" % (len(touched), len(new_nets)))
    report.append("reused nets: %d candidates refused as not exactly equal; %d taken by the patterns alone, "
                  "past %d values" % (refused[0], refused[1], arguments.exact_limit))
    for line in unproved:
        report.append("  taken by the patterns alone: %s" % line)
    report.append("changed endpoints by unit:")
    for name, count in sorted(by_unit.items()):
        report.append("  %-60s %d" % (name or "(top)", count))
    report.append("changed endpoints:")
    for edit in edits:
        report.append("  %s/%s" % (edit["instance"], edit["pin"]))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:4]))


if __name__ == "__main__":
    main()
