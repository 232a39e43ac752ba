#!/usr/bin/env python3
"""Agreement of the hand-off views of a hard block."""

import argparse
import mmap
import os
import re
import sys

import netlist


class ViewError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: missing")
    if os.path.getsize(path) == 0:
        raise ViewError(f"{path}: empty")
    with open(path, errors="replace") as handle:
        return handle.read()


def expand(name, high, low):
    step = 1 if low >= high else -1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


# netlist

def netlist_ports(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(path), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {top}")
    names = [name.strip() for name in match.group(1).split(",") if name.strip()]
    if not names or any(not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) for name in names):
        raise ViewError(f"{path}: unreadable port list of {top}")
    declared = {}
    for direction, msb, lsb, rest in re.findall(
            r"\b(input|output|inout)\b\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);",
            match.group(2)):
        for name in (part.strip() for part in rest.split(",")):
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise ViewError(f"{path}: unreadable declaration '{direction} {rest.strip()}'")
            bits = expand(name, int(msb), int(lsb)) if msb else [name]
            declared[name] = (direction, bits)
    ports = {}
    for name in names:
        if name not in declared:
            raise ViewError(f"{path}: port {name} has no direction")
        direction, bits = declared[name]
        for bit in bits:
            ports[bit] = direction
    return ports


# DEF

def def_view(path, top):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"{path}: missing or empty")
    design = None
    die = None
    units = None
    pins_text = None
    declared = None
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(numbers) != 4:
                    raise ViewError(f"{path}: unreadable DIEAREA '{line.strip()}'")
                die = numbers
            elif words[0] == "UNITS":
                units = float(words[-2])
            elif words[0] == "PINS" and len(words) >= 2:
                declared = int(words[1])
                pins_text = []
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif pins_text is not None:
                pins_text.append(line)
    if design != top:
        raise ViewError(f"{path}: design is {design}, not {top}")
    if die is None or units is None or pins_text is None:
        raise ViewError(f"{path}: no DIEAREA, UNITS or PINS section")
    ports = {}
    supplies = set()
    for entry in " ".join(pins_text).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ViewError(f"{path}: unreadable pin entry '{' '.join(words[:6])}'")
        name = words[1].replace("\\", "")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if "DIRECTION" not in words:
            raise ViewError(f"{path}: pin {name} has no direction")
        direction = words[words.index("DIRECTION") + 1].lower()
        if use in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            ports[name] = direction
    if declared != len(ports) + len(supplies):
        raise ViewError(f"{path}: PINS says {declared}, read {len(ports) + len(supplies)}")
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return ports, size


# LEF

def lef_view(path, top):
    text = read_text(path)
    match = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not match:
        raise ViewError(f"{path}: no MACRO {top}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: MACRO {top} has no SIZE")
    ports = {}
    supplies = {}
    pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
    if len(pins) != len(re.findall(r"^\s*PIN\s", body, re.M)):
        raise ViewError(f"{path}: a PIN of {top} has no matching END")
    for name, pin in pins:
        direction = re.search(r"^\s*DIRECTION\s+(INPUT|OUTPUT|INOUT)\b", pin, re.M)
        if not direction:
            raise ViewError(f"{path}: pin {name} has no direction")
        if not re.search(r"^\s*RECT\s", pin, re.M):
            raise ViewError(f"{path}: pin {name} has no shape")
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1)
        else:
            ports[name] = direction.group(1).lower()
    if not re.search(r"^\s*OBS\s*$", body, re.M):
        raise ViewError(f"{path}: MACRO {top} has no obstructions")
    return ports, supplies, (float(size.group(1)), float(size.group(2)))


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = read_text(path)
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}:{line}: unreadable text")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()

    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise ViewError(f"{path}: ends inside a group")
        token, where = tokens[index]
        if expected is not None and token != expected:
            raise ViewError(f"{path}:{where}: expected '{expected}', found '{token}'")
        index += 1
        return token

    def body(group):
        while True:
            if index >= len(tokens):
                raise ViewError(f"{path}: group {group.kind} has no closing brace")
            token, where = tokens[index]
            if token == "}":
                take()
                return
            if token in "{}();:,":
                raise ViewError(f"{path}:{where}: unexpected '{token}'")
            name = take()
            following = take()
            if following == ":":
                values = []
                while tokens[index][0] != ";":
                    if tokens[index][0] in "{}()":
                        raise ViewError(f"{path}:{tokens[index][1]}: attribute {name} has no ';'")
                    values.append(take().strip('"'))
                take(";")
                group.attributes[name] = " ".join(values)
            elif following == "(":
                arguments = []
                while tokens[index][0] != ")":
                    token = take()
                    if token in "{};":
                        raise ViewError(f"{path}:{where}: unclosed arguments of {name}")
                    if token != ",":
                        arguments.append(token.strip('"'))
                take(")")
                if tokens[index][0] == "{":
                    take()
                    child = Group(name, arguments)
                    group.groups.append(child)
                    body(child)
                else:
                    take(";")
                    group.attributes[name] = arguments
            else:
                raise ViewError(f"{path}:{where}: unreadable statement at '{name} {following}'")

    take("library")
    take("(")
    library = Group("library", [take().strip('"')])
    take(")")
    take("{")
    body(library)
    if index != len(tokens):
        raise ViewError(f"{path}:{tokens[index][1]}: text after the library")
    return library


CONSTRAINT_TYPES = ("setup_rising", "setup_falling", "hold_rising", "hold_falling",
                    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling")


def liberty_cell(path, top):
    """Library, ports and timing groups of the one cell that models the block"""
    library = parse_liberty(path)
    cells = [cell for cell in library.find("cell") if cell.arguments == [top]]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells named {top}, not one")
    cell = cells[0]
    widths = {}
    for bus_type in library.find("type"):
        try:
            widths[bus_type.arguments[0]] = (int(bus_type.attributes["bit_from"]),
                                             int(bus_type.attributes["bit_to"]))
        except (KeyError, ValueError):
            raise ViewError(f"{path}: bus type {bus_type.arguments} has no bit range")

    ports = {}
    arcs = []
    for group in cell.groups:
        if group.kind == "pin":
            name = group.arguments[0]
            if "direction" not in group.attributes:
                raise ViewError(f"{path}: pin {name} has no direction")
            ports[name] = group.attributes["direction"]
            arcs += [(name, group.attributes["direction"], timing) for timing in group.find("timing")]
        elif group.kind == "bus":
            name = group.arguments[0]
            kind = group.attributes.get("bus_type")
            if kind not in widths or "direction" not in group.attributes:
                raise ViewError(f"{path}: bus {name} has no known type or no direction")
            bits = expand(name, *widths[kind])
            for bit in bits:
                ports[bit] = group.attributes["direction"]
            for pin in group.find("pin"):
                if pin.arguments[0] not in bits:
                    raise ViewError(f"{path}: bus {name} holds a foreign pin {pin.arguments[0]}")
                direction = pin.attributes.get("direction", group.attributes["direction"])
                arcs += [(pin.arguments[0], direction, timing) for timing in pin.find("timing")]
    return library, ports, arcs


def liberty_view(path, top, clocks):
    library, ports, arcs = liberty_cell(path, top)
    findings = []
    for clock in clocks:
        if ports.get(clock) != "input":
            raise ViewError(f"{path}: no input clock pin {clock}")
        related = [(pin, direction, timing.attributes.get("timing_type", "combinational"))
                   for pin, direction, timing in arcs if timing.attributes.get("related_pin") == clock]
        checks = sum(1 for pin, direction, kind in related if direction == "input" and kind in CONSTRAINT_TYPES)
        outputs = sum(1 for pin, direction, kind in related
                      if direction == "output" and kind in ("rising_edge", "falling_edge"))
        tree = {kind for pin, direction, kind in arcs_of(arcs, clock)}
        if not checks or not outputs:
            raise ViewError(f"{path}: {clock} has {checks} input checks and {outputs} output arcs")
        if not {"min_clock_tree_path", "max_clock_tree_path"} <= tree:
            raise ViewError(f"{path}: {clock} has no clock tree delay")
        findings.append(f"{clock} {checks} checks, {outputs} output arcs")
    return ports, findings


def arcs_of(arcs, pin_name):
    return [(pin, direction, timing.attributes.get("timing_type", ""))
            for pin, direction, timing in arcs if pin == pin_name]


def shift_liberty_view(path, top, port_clocks, held):
    """Clocks of the scan ports' arcs in a shift model, against those that
    the netlist gives each port"""
    library, ports, arcs = liberty_cell(path, top)
    problems = []
    name = library.arguments[0]
    if "shift" not in name or name != os.path.splitext(os.path.basename(path))[0]:
        problems.append(f"library {name} is not named as a shift model after its file")
    for port, expected in sorted(port_clocks.items()):
        kinds = CONSTRAINT_TYPES if ports.get(port) == "input" else ("rising_edge", "falling_edge")
        found = {timing.attributes.get("related_pin") for pin, direction, timing in arcs
                 if pin == port and timing.attributes.get("timing_type") in kinds}
        if found != expected:
            problems.append(f"{port} is timed against {' '.join(sorted(found)) or 'no clock'}, "
                            f"the netlist shifts it on {' '.join(sorted(expected))}")
    for port in held:
        count = sum(1 for pin, direction, timing in arcs
                    if pin == port or timing.attributes.get("related_pin") == port)
        if count:
            problems.append(f"{port} has {count} arcs, where the shift constraints hold it constant")
    return ports, problems


# scan chains

def scan_view(path, top):
    """Chains of the SCANCHAINS section of a DEF, each with the attributes
    of the comment line above it"""
    text = read_text(path)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not design or design.group(1) != top:
        raise ViewError(f"{path}: design is {design.group(1) if design else None}, not {top}")
    section = re.search(r"^SCANCHAINS\s+(\d+)\s*;(.*?)^END\s+SCANCHAINS\b", text, re.S | re.M)
    if not section:
        raise ViewError(f"{path}: no SCANCHAINS section")
    header = re.compile(r"# chain (\d+): (\S+) to (\S+), clock (\S+), (\d+) flops, (inverted|not inverted)$")
    chains = []
    pending = None
    entry = None
    for number, line in enumerate(section.group(2).split("\n"), text[:section.start(2)].count("\n") + 1):
        stripped = line.strip()
        if stripped.startswith("#"):
            match = header.match(stripped)
            if not match:
                raise ViewError(f"{path}:{number}: unreadable comment '{stripped}'")
            pending = {"index": int(match.group(1)), "input": match.group(2), "output": match.group(3),
                       "clock": match.group(4), "length": int(match.group(5)),
                       "inverted": match.group(6) == "inverted"}
            continue
        if not stripped:
            continue
        if entry is None:
            if not stripped.startswith("- "):
                raise ViewError(f"{path}:{number}: expected a chain, found '{stripped}'")
            if pending is None:
                raise ViewError(f"{path}:{number}: chain {stripped[2:]} has no comment line above it")
            entry = {"line": number, "header": pending, "words": []}
            pending = None
        entry["words"] += stripped.split()
        if entry["words"][-1] == ";":
            chains.append(entry)
            entry = None
    if entry is not None:
        raise ViewError(f"{path}:{entry['line']}: chain without a closing ';'")
    if len(chains) != int(section.group(1)):
        raise ViewError(f"{path}: SCANCHAINS says {section.group(1)}, read {len(chains)}")

    for chain in chains:
        words = chain["words"][:-1]
        chain["name"] = words[1]
        chain["flops"] = []
        chain["partition"] = chain["start"] = chain["stop"] = None
        position = 2
        while position < len(words):
            if words[position] != "+" or position + 1 >= len(words):
                raise ViewError(f"{path}:{chain['line']}: unreadable chain {chain['name']} at '{words[position]}'")
            keyword = words[position + 1]
            position += 2
            if keyword == "PARTITION":
                chain["partition"] = words[position]
                position += 1
            elif keyword in ("START", "STOP"):
                if words[position] != "PIN":
                    raise ViewError(f"{path}: chain {chain['name']} {keyword.lower()}s at instance {words[position]}, not at a port")
                chain[keyword.lower()] = words[position + 1]
                position += 2
            elif keyword == "ORDERED":
                while position < len(words) and words[position] != "+":
                    name = words[position].replace("\\", "")
                    pins = {}
                    position += 1
                    while position + 3 < len(words) and words[position] == "(":
                        if words[position + 3] != ")":
                            raise ViewError(f"{path}: chain {chain['name']}: unreadable pins of {name}")
                        pins[words[position + 1]] = words[position + 2]
                        position += 4
                    if set(pins) != {"IN", "OUT"}:
                        raise ViewError(f"{path}: chain {chain['name']}: {name} lacks its IN or OUT pin")
                    chain["flops"].append((name, pins["IN"], pins["OUT"]))
            else:
                raise ViewError(f"{path}: chain {chain['name']}: unexpected + {keyword}")
        if not (chain["partition"] and chain["start"] and chain["stop"]):
            raise ViewError(f"{path}: chain {chain['name']} lacks its PARTITION, START or STOP")
    return chains


def source(design, cells, bit):
    """What drives a net, through buffers and inverters: kind, name, pin and inversion"""
    inverted = False
    seen = set()
    while bit not in seen:
        seen.add(bit)
        kind, *where = design.driver(bit)
        if kind != "cell":
            return kind, where[0], None, inverted
        instance, pin = where
        cell_name, pins = design.instances[instance]
        repeater = cells[cell_name].repeater()
        if repeater is None or not pins.get(repeater[0]):
            return kind, instance, pin, inverted
        inverted ^= repeater[1]
        bit = pins[repeater[0]][0]
    return "loop", bit, None, inverted


def reached(design, cells, bit):
    """Cell pins that a net reaches through buffers and inverters"""
    found = []
    pending = [bit]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for load in design.loads.get(bit, []):
            if load[0] == "assign":
                pending.append(load[1])
            elif load[0] == "cell":
                cell_name, pins = design.instances[load[1]]
                cell = cells[cell_name]
                repeater = cell.repeater()
                if repeater is not None and repeater[0] == load[2] and pins.get(cell.outputs()[0]):
                    pending.append(pins[cell.outputs()[0]][0])
                else:
                    found.append((load[1], load[2]))
    return found


def describe(kind, name, pin):
    if kind == "const":
        return f"constant {name}"
    if kind == "none":
        return f"the undriven net {name}"
    if kind == "loop":
        return f"a loop of buffers at {name}"
    return f"{name}.{pin}" if pin else name


def clock_of(design, cells, instance):
    cell_name, pins = design.instances[instance]
    clock_pins = cells[cell_name].clock_pins
    if not clock_pins or not pins.get(clock_pins[0]):
        return "none"
    return netlist.clock_path(design, cells, pins[clock_pins[0]][0])[1].replace("port ", "")


def check_chains(chains, design, cells, input_port, output_port, enable_port):
    """Each chain's ends, clock, length and flop order against the netlist"""
    problems = []
    scan_flops = {name for name, (cell_name, _) in design.instances.items()
                  if "test_scan_in" in cells[cell_name].scan_pins}
    inputs = {bit for bit, driver in design.drivers.items()
              if driver[0] == "port" and bit.startswith(input_port + "[")}
    outputs = {bit for bit, loads in design.loads.items()
               if bit.startswith(output_port + "[") and ("port", bit) in loads}
    started = [chain["start"] for chain in chains]
    stopped = [chain["stop"] for chain in chains]
    for bit in sorted(inputs - set(started)):
        problems.append(f"no chain starts at {bit}")
    for bit in sorted(outputs - set(stopped)):
        problems.append(f"no chain stops at {bit}")
    seen = {}
    for chain in chains:
        label = f"chain {chain['header']['index']}"
        header = chain["header"]
        flops = chain["flops"]
        own = []
        if (chain["start"], chain["stop"]) != (header["input"], header["output"]):
            own.append(f"runs from {chain['start']} to {chain['stop']}, its comment from {header['input']} to {header['output']}")
        if chain["start"] not in inputs:
            own.append(f"starts at {chain['start']}, which is no {input_port} port of the netlist")
        if started.count(chain["start"]) > 1:
            own.append(f"shares its start {chain['start']} with another chain")
        if stopped.count(chain["stop"]) > 1:
            own.append(f"shares its stop {chain['stop']} with another chain")
        if chain["partition"] != header["clock"]:
            own.append(f"PARTITION {chain['partition']} differs from its comment's clock {header['clock']}")
        if header["length"] != len(flops):
            own.append(f"lists {len(flops)} flops, its comment says {header['length']}")

        expected = ("port", chain["start"], None)
        inverted = False
        for position, (name, scan_input, scan_output) in enumerate(flops, 1):
            if name in seen:
                own.append(f"flop {position} {name} is also in chain {seen[name]}")
            seen[name] = header["index"]
            if name not in design.instances:
                own.append(f"flop {position} {name} is not in the netlist")
                expected = None
                continue
            cell_name, pins = design.instances[name]
            scan_pins = cells[cell_name].scan_pins
            if scan_input != scan_pins.get("test_scan_in") or \
                    scan_output not in (scan_pins.get("test_scan_out"), scan_pins.get("test_scan_out_inverted")):
                own.append(f"flop {position} {name} ({cell_name}) has no scan pins {scan_input} and {scan_output}")
                expected = None
                continue
            kind, driver, pin, flipped = source(design, cells, pins[scan_input][0]) if pins.get(scan_input) else ("none", "-", None, False)
            if expected is not None and (kind, driver, pin) != expected:
                own.append(f"flop {position} {name} takes {scan_input} from {describe(kind, driver, pin)}, "
                           f"not from {describe(*expected)}")
            inverted ^= flipped ^ (scan_output == scan_pins.get("test_scan_out_inverted"))
            enable = scan_pins.get("test_scan_enable")
            kind, driver, pin, flipped = source(design, cells, pins[enable][0]) if pins.get(enable) else ("none", "-", None, False)
            if (kind, driver, flipped) != ("port", enable_port, False):
                own.append(f"flop {position} {name} takes {enable} from {describe(kind, driver, pin)}"
                           f"{' inverted' if flipped else ''}, not from {enable_port}")
            clock = clock_of(design, cells, name)
            if clock != chain["partition"]:
                own.append(f"flop {position} {name} is clocked from {clock}, the chain from {chain['partition']}")
            expected = ("cell", name, scan_output)

        if chain["stop"] not in outputs:
            own.append(f"stops at {chain['stop']}, which is no {output_port} port of the netlist")
        elif expected is not None:
            kind, driver, pin, flipped = source(design, cells, chain["stop"])
            if (kind, driver, pin) != expected:
                own.append(f"{chain['stop']} is driven from {describe(kind, driver, pin)}, "
                           f"not from the last flop {expected[1]}")
            inverted ^= flipped
        if inverted != header["inverted"]:
            own.append(f"inverts {'' if inverted else 'not '}from end to end, its comment says otherwise")
        problems += [f"{label}: {problem}" for problem in own]
    missing = scan_flops - set(seen)
    if missing:
        problems.append(f"{len(missing)} scan flops of the netlist are in no chain, such as {sorted(missing)[0]}")
    return problems


def scan_port_clocks(design, cells, input_port, output_port, enable_port):
    """Clocks of the flops that each scan port meets in the netlist"""
    clocks = {}
    for bit, driver in design.drivers.items():
        if driver[0] == "port" and (bit.startswith(input_port + "[") or bit == enable_port):
            scan_pin = "test_scan_in" if bit != enable_port else "test_scan_enable"
            clocks[bit] = {clock_of(design, cells, instance) for instance, pin in reached(design, cells, bit)
                           if cells[design.instances[instance][0]].scan_pins.get(scan_pin) == pin}
    for bit, loads in design.loads.items():
        if bit.startswith(output_port + "[") and ("port", bit) in loads:
            kind, driver, pin, flipped = source(design, cells, bit)
            clocks[bit] = {clock_of(design, cells, driver)} if kind == "cell" else set()
    for bit, found in clocks.items():
        if not found or "none" in found:
            raise ViewError(f"netlist: {bit} meets no clocked scan flop")
    return clocks


# GDS, SPEF, SDC

def gds_view(path, top):
    if not os.path.isfile(path) or os.path.getsize(path) < 8:
        raise ViewError(f"{path}: missing or empty")
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[2:4] != b"\x00\x02":
            raise ViewError(f"{path}: no GDSII header record")
        # STRNAME records are padded to an even length
        name = top.encode()
        if len(name) % 2:
            name += b"\x00"
        record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
        if data.find(record) < 0:
            raise ViewError(f"{path}: no structure {top}")
        end = data.rfind(b"\x00\x04\x04\x00")
        if end < 0 or data[end + 4:].strip(b"\x00"):
            raise ViewError(f"{path}: does not end in ENDLIB")
    return os.path.getsize(path)


def spef_view(path, top):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"{path}: missing or empty")
    names = {}
    ports = {}
    header = {}
    section = None
    nets = 0
    last = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            last = stripped
            if nets:
                if stripped.startswith("*D_NET"):
                    nets += 1
                continue
            words = stripped.split()
            if words[0] in ("*DESIGN", "*C_UNIT", "*T_UNIT", "*R_UNIT"):
                header[words[0]] = " ".join(words[1:]).strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] == "*D_NET":
                nets = 1
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = {"I": "input", "O": "output", "B": "inout"}.get(words[1], words[1])
    if header.get("*DESIGN") != top:
        raise ViewError(f"{path}: design is {header.get('*DESIGN')}, not {top}")
    for key in ("*C_UNIT", "*T_UNIT", "*R_UNIT"):
        if key not in header:
            raise ViewError(f"{path}: no {key}")
    if not nets:
        raise ViewError(f"{path}: no *D_NET")
    if last != "*END":
        raise ViewError(f"{path}: last net not closed, the file may be cut off")
    return ports, nets, header["*C_UNIT"]


def sdc_view(path, clocks):
    text = read_text(path)
    created = re.findall(r"^create_clock\s.*?-name\s+(\S+)", text, re.M)
    missing = [clock for clock in clocks if clock not in created]
    if missing:
        raise ViewError(f"{path}: no create_clock for {' '.join(missing)}")
    named = set()
    for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", text):
        named.update(braced.split() if braced else [bare])
    return named


# comparison

def compare(reference, other, label):
    problems = []
    for name in sorted(set(reference) - set(other)):
        problems.append(f"{label} lacks port {name}")
    for name in sorted(set(other) - set(reference)):
        problems.append(f"{label} has port {name}, which the netlist lacks")
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            problems.append(f"{label} gives {name} as {other[name]}, the netlist as {reference[name]}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--spef", action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--shift-liberty", action="append", required=True, help="model of scan shift")
    parser.add_argument("--scan", required=True, help="DEF with the scan chains")
    parser.add_argument("--cell-liberty", action="append", required=True,
                        help="Liberty of the netlist's cells and SRAMs, for its connectivity")
    arguments = parser.parse_args()

    passed = 0
    failed = 0

    def judge(label, work):
        nonlocal passed, failed
        try:
            problems, text = work()
        except ViewError as error:
            problems, text = [str(error)], ""
        except Exception as error:
            problems, text = [f"unreadable: {type(error).__name__}: {error}"], ""
        if problems:
            failed += 1
            print(f"FAIL {label}")
            for problem in problems[:20]:
                print(f"  {problem}")
            if len(problems) > 20:
                print(f"  and {len(problems) - 20} more")
        else:
            passed += 1
            print(f"PASS {label}: {text}")

    try:
        reference = netlist_ports(arguments.netlist, arguments.top)
    except (ViewError, OSError) as error:
        print(f"FAIL netlist\n  {error}")
        print("0 passed, 1 failed")
        return 1
    inputs = sum(1 for direction in reference.values() if direction == "input")
    print(f"PASS netlist: {len(reference)} ports, {inputs} inputs, {arguments.netlist}")
    passed += 1

    sizes = {}

    def check_def():
        ports, size = def_view(arguments.def_file, arguments.top)
        sizes["def"] = size
        return compare(reference, ports, "DEF"), f"{len(ports)} ports agree, die {size[0]:g} x {size[1]:g} um"

    def check_lef():
        ports, supplies, size = lef_view(arguments.lef, arguments.top)
        problems = compare(reference, ports, "LEF")
        if sorted(supplies.values()) != ["GROUND", "POWER"]:
            problems.append(f"LEF supply pins are {supplies or 'none'}, not one power and one ground")
        if "def" in sizes and any(abs(a - b) > 0.005 for a, b in zip(size, sizes["def"])):
            problems.append(f"LEF size {size[0]:g} x {size[1]:g} um differs from the DEF's die")
        return problems, f"{len(ports)} ports agree, supplies {' '.join(sorted(supplies))}, size {size[0]:g} x {size[1]:g} um"

    judge("DEF", check_def)
    judge("LEF", check_lef)

    def check_gds():
        return [], f"{gds_view(arguments.gds, arguments.top)} bytes, structure {arguments.top}"

    judge("GDS", check_gds)

    for path in arguments.liberty:
        def check_liberty(path=path):
            ports, findings = liberty_view(path, arguments.top, arguments.clock)
            return compare(reference, ports, os.path.basename(path)), f"{len(ports)} ports agree, " + ", ".join(findings)
        judge(f"Liberty {os.path.basename(path)}", check_liberty)

    for path in arguments.spef:
        def check_spef(path=path):
            ports, nets, unit = spef_view(path, arguments.top)
            return compare(reference, ports, os.path.basename(path)), f"{nets} nets, C_UNIT {unit}, {len(ports)} ports agree"
        judge(f"SPEF {os.path.basename(path)}", check_spef)

    for path in arguments.sdc:
        def check_sdc(path=path):
            named = sdc_view(path, arguments.clock)
            unknown = sorted(named - set(reference))
            return [f"names unknown port {name}" for name in unknown], f"{len(named)} ports named, all in the netlist"
        judge(f"SDC {os.path.basename(path)}", check_sdc)

    # scan shift, against the netlist's connectivity
    connected = {}

    def check_connectivity():
        cells, design = netlist.load(arguments.netlist, arguments.cell_liberty)
        connected["clocks"] = scan_port_clocks(design, cells, "scan_in", "scan_out", "scan_en")
        connected["design"] = (cells, design)
        chains = sum(1 for port in connected["clocks"] if port.startswith("scan_in["))
        return [], f"{len(design.instances)} instances, {chains} scan inputs traced"

    judge("netlist connectivity", check_connectivity)

    def check_scan():
        if "design" not in connected:
            return ["the netlist's connectivity could not be read"], ""
        chains = scan_view(arguments.scan, arguments.top)
        cells, design = connected["design"]
        problems = check_chains(chains, design, cells, "scan_in", "scan_out", "scan_en")
        lengths = sorted({len(chain["flops"]) for chain in chains})
        clocks = sorted({chain["partition"] for chain in chains})
        return problems, (f"{len(chains)} chains of {', '.join(map(str, lengths))} flops on {' '.join(clocks)}, "
                          f"{sum(len(chain['flops']) for chain in chains)} flops in netlist order")

    judge(f"scan chains {os.path.basename(arguments.scan)}", check_scan)

    for path in arguments.shift_liberty:
        def check_shift(path=path):
            if "clocks" not in connected:
                return ["the netlist's connectivity could not be read"], ""
            ports, findings = liberty_view(path, arguments.top, arguments.clock)
            problems = compare(reference, ports, os.path.basename(path))
            ports, more = shift_liberty_view(path, arguments.top, connected["clocks"], ["test_mode"])
            return problems + more, (f"{len(ports)} ports agree, " + ", ".join(findings) +
                                     f", {len(connected['clocks'])} scan ports on their chains' clocks")
        judge(f"shift Liberty {os.path.basename(path)}", check_shift)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
