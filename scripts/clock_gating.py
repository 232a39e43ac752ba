#!/usr/bin/env python3
"""Share of flops whose clock passes a clock gate."""

import argparse
import collections
import sys

import netlist

LEAST_PCT = 90.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file of the cells and macros, once each")
    parser.add_argument("--list", action="store_true", help="name every ungated flop")
    arguments = parser.parse_args()

    try:
        cells, design = netlist.load(arguments.netlist, arguments.liberty)
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(str(error))

    # flops and latches by their Liberty group
    flops = []
    gates = []
    latches = 0
    for name, (cell_name, pins) in design.instances.items():
        cell = cells[cell_name]
        if cell.clock_gate:
            gates.append(name)
        elif cell.sequential == "ff":
            flops.append(name)
        elif cell.sequential == "latch":
            latches += 1
    if not flops:
        netlist.fail("no flop in %s" % arguments.netlist)

    # A gate whose enable is tied high never stops its clock.
    open_gates = set()
    for name in gates:
        cell_name, pins = design.instances[name]
        enable = cells[cell_name].gate_pins.get("enable")
        if enable is None:
            netlist.fail("%s has no enable pin in its Liberty" % cell_name)
        if pins.get(enable) and netlist.constant_value(design, cells, pins[enable][0]) == 1:
            open_gates.add(name)

    gated = 0
    ungated = collections.Counter()
    ungated_names = collections.defaultdict(list)
    for name in flops:
        cell_name, pins = design.instances[name]
        clock_pins = cells[cell_name].clock_pins
        if len(clock_pins) != 1:
            netlist.fail("%s of %s has clock pins %s" % (name, cell_name, clock_pins))
        bits = pins.get(clock_pins[0])
        if bits:
            path_gates, root = netlist.clock_path(design, cells, bits[0])
        else:
            path_gates, root = [], "clock pin unconnected"
        if any(gate not in open_gates for gate in path_gates):
            gated += 1
            continue
        if path_gates:
            root = "gates tied open, from %s" % root
        ungated[root] += 1
        ungated_names[root].append(name)

    share = 100.0 * gated / len(flops)
    print("%s: %d flops, %d clock gates (%d tied open), %d latches" %
          (arguments.netlist, len(flops), len(gates), len(open_gates), latches))
    print("ungated flops by the root of their clock:")
    for root, count in ungated.most_common():
        print("  %6d  %s" % (count, root))
        if arguments.list:
            for name in sorted(ungated_names[root]):
                print("            %s" % name)
    print("FIGURE flops %d" % len(flops))
    print("FIGURE gated_flops %d" % gated)
    print("FIGURE gated_flop_pct %.2f" % share)
    if share < LEAST_PCT:
        print("FAIL gated flops %.2f%% < %.1f%%" % (share, LEAST_PCT))
        return 1
    print("PASS gated flops %.2f%% >= %.1f%%" % (share, LEAST_PCT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
