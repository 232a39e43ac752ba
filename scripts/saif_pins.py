#!/usr/bin/env python3
"""Activity of a flat netlist's nets, copied to the cell pins on each net"""

import argparse
import re
import sys

import netlist

ENTRY = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?(?: \(IG \d+\))?\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path, scope):
    """Header lines and the net entries of one instance path"""
    header = []
    nets = {}
    groups = []
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            text = line.strip()
            instances = [name for kind, name in groups if kind == "INSTANCE"]
            if text == "(SAIFILE" and not groups:
                groups.append(("SAIFILE", None))
                header.append(text)
            elif text.startswith("(INSTANCE "):
                groups.append(("INSTANCE", unescape(text[len("(INSTANCE "):].strip())))
            elif text in ("(NET", "(PORT"):
                groups.append((text[1:], None))
            elif text == ")" and groups:
                groups.pop()
            elif groups and groups[-1][0] in ("NET", "PORT"):
                match = ENTRY.fullmatch(text)
                if not match:
                    raise netlist.NetlistError("%s:%d: cannot parse '%s'" % (path, number, text))
                if instances == scope:
                    name, zero, one, unknown, toggles = match.groups()
                    nets[unescape(name)] = (int(zero), int(one), int(unknown), int(toggles or 0))
            elif groups == [("SAIFILE", None)] and text.startswith("(") and text.endswith(")"):
                header.append(text)
            elif text:
                raise netlist.NetlistError("%s:%d: cannot parse '%s'" % (path, number, text))
    if groups:
        raise netlist.NetlistError("%s ends inside a group" % path)
    return header, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("saif")
    parser.add_argument("output")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design, such as tb/dut")
    parser.add_argument("--most-unknown", type=float, default=0.1,
                        help="share of pin time in percent that may be unknown")
    arguments = parser.parse_args()
    scope = arguments.scope.split("/")

    try:
        cells, design = netlist.load(arguments.netlist, arguments.liberty)
        header, nets = read_saif(arguments.saif, scope)
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(str(error))
    if not nets:
        netlist.fail("%s holds no net under %s" % (arguments.saif, arguments.scope))
    duration = [line for line in header if line.startswith("(DURATION ")]
    if len(duration) != 1:
        netlist.fail("%s has no DURATION" % arguments.saif)
    duration = int(duration[0].split()[1].rstrip(")"))

    def activity(bit):
        kind = design.driver(bit)
        if kind[0] == "const":
            value = kind[1]
            if value == "1":
                return (0, duration, 0, 0)
            if value == "0":
                return (duration, 0, 0, 0)
            return (0, 0, duration, 0)
        while bit in design.aliases and bit not in nets:
            bit = design.aliases[bit]
        return nets.get(bit)

    # The simulator writes activity by net, and the timer takes it by pin.
    # A pin that stays unknown has no toggles, which would understate the
    # power, so more than a trace of unknown time fails.
    missing = set()
    unknown_time = 0
    total_time = 0
    pins = 0
    with open(arguments.output, "w") as out:
        for line in header:
            out.write(line + "\n")
        for level in scope:
            out.write("(INSTANCE %s\n" % escape(level))
        out.write("(NET\n")
        for name, direction in sorted(design.ports.items()):
            for bit in design.bits(name):
                entry = nets.get(bit)
                if entry is None:
                    missing.add(bit)
                    continue
                out.write("(%s (T0 %d) (T1 %d) (TX %d) (TC %d))\n" % ((escape(bit),) + entry))
        out.write(")\n")
        for instance, (cell_name, connections) in design.instances.items():
            lines = []
            for pin, bits in connections.items():
                width = len(bits)
                for position, bit in enumerate(bits):
                    entry = activity(bit)
                    if entry is None:
                        missing.add(bit)
                        continue
                    label = pin if width == 1 else "%s[%d]" % (pin, width - 1 - position)
                    lines.append("(%s (T0 %d) (T1 %d) (TX %d) (TC %d))\n" % ((escape(label),) + entry))
                    unknown_time += entry[2]
                    total_time += duration
            if lines:
                pins += len(lines)
                out.write("(INSTANCE %s\n(NET\n" % escape(instance))
                out.writelines(lines)
                out.write(")\n)\n")
        for level in scope:
            out.write(")\n")
        out.write(")\n")

    unknown = 100.0 * unknown_time / total_time if total_time else 100.0
    print("%s: %d pins of %d instances, %d nets without activity, %.3f%% of pin time unknown" %
          (arguments.output, pins, len(design.instances), len(missing), unknown))
    if missing:
        print("FAIL nets without activity, such as %s" % ", ".join(sorted(missing)[:5]))
        return 1
    if unknown > arguments.most_unknown:
        print("FAIL %.3f%% of pin time unknown, more than %.3f%%" % (unknown, arguments.most_unknown))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
