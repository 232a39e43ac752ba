#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_in port to its scan_out."""

import argparse
import os
import re
import sys

import netlist


def next_stages(design, cells, bit, output_port):
    """Scan inputs and scan output ports that a net reaches through buffers
    and inverters, each with the inversion on the way"""
    found = []
    pending = [(bit, False)]
    seen = set()
    while pending:
        bit, inverted = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for load in design.loads.get(bit, []):
            if load[0] == "port":
                if load[1].startswith(output_port + "["):
                    found.append(("port", load[1], inverted))
                continue
            if load[0] == "assign":
                pending.append((load[1], inverted))
                continue
            instance, pin = load[1], load[2]
            cell_name, pins = design.instances[instance]
            cell = cells[cell_name]
            if cell.scan_pins.get("test_scan_in") == pin:
                found.append(("flop", instance, inverted))
                continue
            repeater = cell.repeater()
            if repeater is not None and repeater[0] == pin:
                output = cell.outputs()[0]
                if pins.get(output):
                    pending.append((pins[output][0], inverted ^ repeater[1]))
    return found


def trace(design, cells, index, input_port, output_port):
    """Flops of one chain in shift order and the inversions from input to output"""
    chain = []
    bit = "%s[%d]" % (input_port, index)
    if design.driver(bit)[0] != "port":
        raise netlist.NetlistError("%s is no input port" % bit)
    inverted = False
    members = set()
    while True:
        stages = next_stages(design, cells, bit, output_port)
        if len(stages) != 1:
            where = chain[-1] if chain else bit
            raise netlist.NetlistError(
                "chain %d: after %d flops, %s leads to %d scan stages%s" %
                (index, len(chain), where, len(stages),
                 ": " + ", ".join(stage[1] for stage in stages[:4]) if stages else ""))
        kind, name, flipped = stages[0]
        inverted ^= flipped
        if kind == "port":
            if name != "%s[%d]" % (output_port, index):
                raise netlist.NetlistError("chain %d ends at %s" % (index, name))
            return chain, inverted
        if name in members:
            raise netlist.NetlistError("chain %d loops at %s" % (index, name))
        members.add(name)
        chain.append(name)
        cell_name, pins = design.instances[name]
        scan_pins = cells[cell_name].scan_pins
        if pins.get(scan_pins.get("test_scan_out")):
            bit = pins[scan_pins["test_scan_out"]][0]
        elif pins.get(scan_pins.get("test_scan_out_inverted")):
            bit = pins[scan_pins["test_scan_out_inverted"]][0]
            inverted = not inverted
        else:
            raise netlist.NetlistError("chain %d: %s drives nothing" % (index, name))


def read_report(path):
    """Chains of the flow's record: index, clock and flop names"""
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        match = re.fullmatch(r"chain (\d+) (\S+) (\d+)\s*", line)
        if match:
            current = int(match.group(1))
            chains[current] = (match.group(2), int(match.group(3)), [])
        elif line.startswith("  ") and current is not None and line.strip():
            # The database writes brackets of names as \[ and \].
            chains[current][2].append(re.sub(r"\\(.)", r"\1", line.strip()))
        else:
            raise netlist.NetlistError("%s:%d: cannot parse '%s'" % (path, number, line.rstrip()))
    return chains


def def_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def write_def(path, top, design, cells, chains, clocks, arguments):
    """Chains as the SCANCHAINS section of a DEF, each flop with its scan pins"""
    lines = [
        "# Scan chains of %s in shift order, each from its scan_in port to its scan_out port." % top,
        "# Written by scripts/scan_chains.py from the netlist %s, traced from each scan_in" % os.path.basename(arguments.netlist),
        "# through buffers, inverters and the flops' scan inputs%s." % (
            ", and compared with the layout flow's record %s" % os.path.basename(arguments.report)
            if arguments.report else ""),
        "# PARTITION names the clock that shifts the chain. Instance names are escaped as in the final DEF.",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN %s ;" % top,
        "",
        "SCANCHAINS %d ;" % len(chains),
    ]
    for index, (chain, inverted) in enumerate(chains):
        lines.append("# chain %d: %s[%d] to %s[%d], clock %s, %d flops, %s" % (
            index, arguments.input_port, index, arguments.output_port, index, clocks[index],
            len(chain), "inverted" if inverted else "not inverted"))
        lines.append("  - chain_%d" % index)
        lines.append("    + PARTITION %s" % clocks[index])
        lines.append("    + START PIN %s[%d]" % (arguments.input_port, index))
        lines.append("    + ORDERED")
        for name in chain:
            cell_name, pins = design.instances[name]
            scan_pins = cells[cell_name].scan_pins
            output = scan_pins.get("test_scan_out")
            if not pins.get(output):
                output = scan_pins["test_scan_out_inverted"]
            lines.append("      %s ( IN %s ) ( OUT %s )" % (def_name(name), scan_pins["test_scan_in"], output))
        lines.append("    + STOP PIN %s[%d] ;" % (arguments.output_port, index))
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    with open(path + ".tmp", "w") as out:
        out.write("\n".join(lines))
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of chains")
    parser.add_argument("--input-port", default="scan_in")
    parser.add_argument("--output-port", default="scan_out")
    parser.add_argument("--report", help="the flow's record of the chains, to compare")
    parser.add_argument("--plusargs", help="file for the shift testbench's lengths and inversions")
    parser.add_argument("--def", dest="def_file", help="DEF to write the chains into, only if every check passes")
    arguments = parser.parse_args()

    try:
        cells, design = netlist.load(arguments.netlist, arguments.liberty)
        chains = [trace(design, cells, index, arguments.input_port, arguments.output_port)
                  for index in range(arguments.chains)]
        report = read_report(arguments.report) if arguments.report else None
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(str(error))

    errors = []
    scan_flops = {name for name, (cell_name, _) in design.instances.items()
                  if "test_scan_in" in cells[cell_name].scan_pins}
    chained = set()
    clocks = []
    print("chain  flops  inverted  clock  first flop")
    for index, (chain, inverted) in enumerate(chains):
        roots = set()
        for name in chain:
            cell_name, pins = design.instances[name]
            clock = cells[cell_name].clock_pins[0]
            roots.add(netlist.clock_path(design, cells, pins[clock][0])[1] if pins.get(clock) else "none")
        clock = " ".join(sorted(root.replace("port ", "") for root in roots))
        clocks.append(clock)
        print("%5d  %5d  %8s  %5s  %s" % (index, len(chain), "yes" if inverted else "no", clock,
                                          chain[0] if chain else "-"))
        if not chain:
            errors.append("chain %d holds no flop" % index)
        if len(roots) != 1:
            errors.append("chain %d crosses clocks: %s" % (index, clock))
        doubled = chained.intersection(chain)
        if doubled:
            errors.append("chain %d shares %d flops with another chain" % (index, len(doubled)))
        chained.update(chain)
        if report is not None:
            if index not in report:
                errors.append("chain %d is not in %s" % (index, arguments.report))
            elif report[index][2] != chain:
                errors.append("chain %d: the netlist holds %d flops, the record %d%s" % (
                    index, len(chain), report[index][1],
                    " in another order" if len(chain) == report[index][1] else ""))
    if report is not None and set(report) - set(range(arguments.chains)):
        errors.append("the record has chains %s, which the netlist lacks" %
                      sorted(set(report) - set(range(arguments.chains))))
    unchained = scan_flops - chained
    if unchained:
        errors.append("%d scan flops are on no chain, such as %s" % (len(unchained), sorted(unchained)[0]))
    print("FIGURE scan_flops %d" % len(scan_flops))
    print("FIGURE scan_chain_longest %d" % max(len(chain) for chain, _ in chains))

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as out:
            for index, (chain, inverted) in enumerate(chains):
                out.write("+chain_length_%d=%d +chain_inverted_%d=%d\n" %
                          (index, len(chain), index, int(inverted)))

    for error in errors:
        print("FAIL " + error)
    if errors:
        return 1
    print("PASS %d chains traced, %d scan flops on them" % (arguments.chains, len(chained)))
    if arguments.def_file:
        write_def(arguments.def_file, design.module, design, cells, chains, clocks, arguments)
        print("wrote %s" % arguments.def_file)
    return 0


if __name__ == "__main__":
    sys.exit(main())
