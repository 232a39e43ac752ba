"""Flat gate-level netlists and the Liberty facts needed to walk them."""

import re
import sys


class NetlistError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[{};()]|[^\s{};()"]+', re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.power_pins = set()
        self.sequential = None
        self.clock_pins = []
        self.clock_gate = False
        self.scan_pins = {}
        self.gate_pins = {}

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def repeater(self):
        """Input pin and inversion of a buffer, inverter or delay cell, else None"""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.sequential or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        pin = inputs[0]
        if function in (pin, "(%s)" % pin):
            return pin, False
        if function in ("!" + pin, pin + "'", "(!%s)" % pin, "!(%s)" % pin):
            return pin, True
        return None

    def constant(self):
        """Value of a tie cell, else None"""
        if self.inputs() or len(self.outputs()) != 1:
            return None
        function = self.functions.get(self.outputs()[0], "").strip()
        return {"1": 1, "0": 0}.get(function)


def read_liberty(path, cells):
    text = open(path).read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith(("/*", "//")) and token != "\\\n"]
    stack = []
    cell = None
    pin = None
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            kind, own_pin, _ = stack.pop()
            if kind == "cell":
                cell = None
            elif own_pin:
                pin = None
            index += 1
            continue
        if token in ("{", ";", "(", ")"):
            index += 1
            continue

        # group or complex attribute: NAME ( ARGUMENTS ) { or ;
        if index + 1 < count and tokens[index + 1] == "(":
            close = tokens.index(")", index + 2)
            arguments = [part.strip().strip('"') for argument in tokens[index + 2:close]
                         for part in argument.split(",") if part.strip()]
            if close + 1 < count and tokens[close + 1] == "{":
                parent = stack[-1][0] if stack else ""
                own_pin = token in ("pin", "bus") and parent == "cell"
                stack.append((token, own_pin, arguments))
                if token == "cell":
                    cell = Cell(arguments[0])
                    cells[cell.name] = cell
                elif own_pin:
                    pin = arguments[0]
                elif token == "pg_pin" and parent == "cell":
                    cell.power_pins.add(arguments[0])
                elif token in ("ff", "latch") and parent == "cell":
                    cell.sequential = token
                index = close + 2
            else:
                index = close + 1
            continue

        # simple attribute: NAME : VALUE, where the semicolon may be left out
        name, colon, value = token.partition(":")
        index += 1
        if not colon and index < count and tokens[index].startswith(":"):
            value = tokens[index][1:]
            index += 1
        if not value and index < count and tokens[index] not in (";", "}", "{"):
            value = tokens[index]
            index += 1
        value = value.strip().strip('"')
        if cell is None or not stack:
            continue
        group = stack[-1][0]
        if name == "clock_gating_integrated_cell" and group == "cell":
            cell.clock_gate = True
        elif pin is not None and group in ("pin", "bus") and stack[-1][1]:
            if name == "direction":
                cell.directions[pin] = value
            elif name == "function":
                cell.functions[pin] = value
            elif name.startswith("clock_gate_") and name.endswith("_pin") and value == "true":
                cell.gate_pins[name[len("clock_gate_"):-len("_pin")]] = pin
        elif group == "pin" and stack[-2][0] == "test_cell" and name == "signal_type":
            cell.scan_pins[value] = stack[-1][2][0]
        elif group in ("ff", "latch") and stack[-2][0] == "cell" and name in ("clocked_on", "enable"):
            cell.clock_pins = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", value)
    return cells


# Verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.S | re.X)


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return ["const:%d" % ((value >> bit) & 1) for bit in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base in ("h", "o"):
        size = 4 if base == "h" else 3
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit] * size
            else:
                bits += list(format(int(digit, 16 if base == "h" else 8), "0%db" % size))
    else:
        bits = list(format(int(digits), "b"))
    bits = ["z" if bit == "?" else bit for bit in bits]
    fill = "x" if bits and bits[0] in "xz" else "0"
    bits = [fill] * max(0, width - len(bits)) + bits
    return ["const:" + bit for bit in bits[-width:]]


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.aliases = {}

    def bits(self, name, select=None):
        """Bits of a declared name, most significant first"""
        if name not in self.ranges:
            if select is None:
                return [name]
            raise NetlistError("bit select of undeclared %s" % name)
        bounds = self.ranges[name]
        if bounds is None:
            if select is not None:
                raise NetlistError("bit select of scalar %s" % name)
            return [name]
        msb, lsb = bounds
        if select is not None:
            msb, lsb = select
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]

    def driver(self, bit):
        """(kind, ...) of what drives a bit, after plain assigns"""
        seen = set()
        while bit in self.aliases:
            if bit in seen:
                raise NetlistError("assign loop at %s" % bit)
            seen.add(bit)
            bit = self.aliases[bit]
        if bit.startswith("const:"):
            return ("const", bit[6:])
        return self.drivers.get(bit, ("none", bit))


class Parser:
    def __init__(self, text, path, cells):
        self.path = path
        self.cells = cells
        self.tokens = []
        line = 1
        for match in VERILOG_TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == "other":
                raise NetlistError("%s:%d: cannot parse '%s'" % (path, line, value))
            if kind not in ("space", "comment", "attribute"):
                if kind == "escaped":
                    value = value[1:]
                    kind = "name"
                self.tokens.append((kind, value, line))
            line += value.count("\n") if kind in ("space", "comment", "attribute") else 0
        self.position = 0
        self.netlist = Netlist()

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            self.fail("expected '%s', found '%s'" % (expected, token[1]))
        self.position += 1
        return token

    def fail(self, message):
        raise NetlistError("%s:%d: %s" % (self.path, self.peek()[2], message))

    def number(self):
        kind, value, _ = self.take()
        if kind != "number" or not value.isdigit():
            self.fail("expected a number, found '%s'" % value)
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self):
        """Bits of a connection, most significant first"""
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.take("{")
                inner = self.concatenation()
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.concatenation()
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind != "name":
            self.fail("unexpected '%s' in a connection" % value)
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
            else:
                low = high
            self.take("]")
            try:
                if value not in self.netlist.ranges and high == low:
                    return ["%s[%d]" % (value, high)]
                return self.netlist.bits(value, (high, low))
            except NetlistError as error:
                self.fail(str(error))
        try:
            return self.netlist.bits(value)
        except NetlistError as error:
            self.fail(str(error))

    def concatenation(self):
        bits = self.expression()
        while self.peek()[1] == ",":
            self.take(",")
            bits += self.expression()
        return bits

    def parse(self):
        netlist = self.netlist
        while self.peek()[0] != "end":
            kind, value, _ = self.take()
            if value != "module":
                self.fail("expected a module, found '%s'" % value)
            if netlist.module is not None:
                self.fail("a second module (%s): only flat netlists are read" % self.peek()[1])
            netlist.module = self.take()[1]
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    kind, value, _ = self.take()
                    if kind != "name" and value != ",":
                        self.fail("port list holds '%s'" % value)
                self.take(")")
            self.take(";")
            self.body()
        if netlist.module is None:
            raise NetlistError("%s: no module" % self.path)
        return netlist

    def body(self):
        netlist = self.netlist
        while True:
            kind, value, _ = self.peek()
            if kind == "end":
                self.fail("file ends inside the module")
            if value == "endmodule":
                self.take()
                return
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "wand", "wor"):
                self.declaration()
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    if len(left) != len(right):
                        self.fail("assign of %d bits to %d" % (len(right), len(left)))
                    for target, source in zip(left, right):
                        if target in netlist.aliases or target in netlist.drivers:
                            self.fail("%s has a second driver" % target)
                        netlist.aliases[target] = source
                        netlist.loads.setdefault(source, []).append(("assign", target))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind == "name":
                self.instance()
            else:
                self.fail("unexpected '%s'" % value)

    def declaration(self):
        netlist = self.netlist
        keyword = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            kind, name, _ = self.take()
            if kind != "name":
                self.fail("expected a name, found '%s'" % name)
            if name not in netlist.ranges or bounds is not None:
                netlist.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                netlist.ports[name] = keyword
                for bit in netlist.bits(name):
                    if keyword == "input":
                        netlist.drivers[bit] = ("port", bit)
                    else:
                        netlist.loads.setdefault(bit, []).append(("port", bit))
            elif keyword in ("supply0", "supply1"):
                for bit in netlist.bits(name):
                    netlist.aliases[bit] = "const:" + ("0" if keyword == "supply0" else "1")
            if self.peek()[1] == "=":
                self.fail("declaration with a value")
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        netlist = self.netlist
        cell_name = self.take()[1]
        if self.peek()[1] == "#":
            self.fail("parameters on instance of %s" % cell_name)
        kind, name, _ = self.take()
        if kind != "name":
            self.fail("expected an instance name, found '%s'" % name)
        if name in netlist.instances:
            self.fail("instance %s twice" % name)
        cell = self.cells.get(cell_name)
        if cell is None:
            self.fail("cell %s is in no Liberty file read" % cell_name)
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            kind, pin, _ = self.take()
            self.take("(")
            bits = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if pin in cell.power_pins:
                pass
            elif pin not in cell.directions:
                self.fail("%s has no pin %s" % (cell_name, pin))
            else:
                pins[pin] = bits
                direction = cell.directions[pin]
                width = len(bits)
                for position, bit in enumerate(bits):
                    label = pin if width == 1 else "%s[%d]" % (pin, width - 1 - position)
                    if direction == "output":
                        if bit.startswith("const:"):
                            self.fail("output %s.%s drives a constant" % (name, label))
                        if bit in netlist.drivers or bit in netlist.aliases:
                            self.fail("%s has a second driver, %s.%s" % (bit, name, label))
                        netlist.drivers[bit] = ("cell", name, label)
                    else:
                        netlist.loads.setdefault(bit, []).append(("cell", name, label))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.instances[name] = (cell_name, pins)


def clock_path(design, cells, bit):
    """Clock gates passed and the root reached, walking a clock net back
    through buffers, inverters and gates"""
    gates = []
    seen = set()
    while True:
        if bit in seen:
            return gates, "loop at %s" % bit
        seen.add(bit)
        kind, *where = design.driver(bit)
        if kind == "port":
            return gates, "port %s" % where[0]
        if kind == "const":
            return gates, "constant %s" % where[0]
        if kind == "none":
            return gates, "undriven net %s" % where[0]
        instance, pin = where
        cell_name, pins = design.instances[instance]
        cell = cells[cell_name]
        if cell.clock_gate:
            gates.append(instance)
            source = cell.gate_pins.get("clock")
            if source is None:
                return gates, "%s has no clock pin in its Liberty" % cell_name
        else:
            repeater = cell.repeater()
            if repeater is None:
                return gates, "%s of %s (%s)" % (pin, instance, cell_name)
            source = repeater[0]
        if not pins.get(source):
            return gates, "%s of %s unconnected" % (source, instance)
        bit = pins[source][0]


def constant_value(design, cells, bit):
    """Value of a net that a tie cell or a literal holds, through buffers"""
    inverted = 0
    while True:
        kind, *where = design.driver(bit)
        if kind == "const":
            return int(where[0]) ^ inverted if where[0] in "01" else None
        if kind != "cell":
            return None
        cell_name, pins = design.instances[where[0]]
        cell = cells[cell_name]
        if cell.constant() is not None:
            return cell.constant() ^ inverted
        repeater = cell.repeater()
        if repeater is None or not pins.get(repeater[0]):
            return None
        inverted ^= int(repeater[1])
        bit = pins[repeater[0]][0]


def read_netlist(path, cells):
    text = open(path).read()
    return Parser(text, path, cells).parse()


def load(netlist_path, liberty_paths):
    cells = {}
    for path in liberty_paths:
        read_liberty(path, cells)
    return cells, read_netlist(netlist_path, cells)


def fail(message, code=2):
    print("ERROR: " + message, file=sys.stderr)
    sys.exit(code)
