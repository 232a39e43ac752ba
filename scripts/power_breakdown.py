#!/usr/bin/env python3
"""Standard-cell power at full and quarter load by unit and by kind of cell"""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
LOADS = [("full", "workload"), ("quarter", "quarter"), ("idle", "idle")]
KINDS = ["tree", "gates", "registers", "logic"]
TOP = "top level"
UNITS = [
    (r"g_slot\[(\d+)\]\.", None),
    (r"u_scheduler\.", "scheduler"),
    (r"u_fail_store\.", "fail store"),
    (r"u_crossbar\.", "crossbar"),
    (r"u_ingest\.", "ingest"),
    (r"u_result_buffer\.", "result buffer"),
    (r"u_(core_regs|apb_regs|command_crossing|read_crossing|event_crossing|core_reset_sync|apb_reset_sync)\.",
     "registers"),
    (r"u_mbist\.", "MBIST"),
]
# sums and the tool's own totals may differ by rounding only
MOST_MISMATCH_MW = 0.01


def named_unit(name):
    for pattern, unit in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit or "slot %s" % match.group(1)
    return None


def pins_of(cells, design, name, direction):
    cell_name, pins = design.instances[name]
    directions = cells[cell_name].directions
    return [bit for pin, bits in pins.items() if directions[pin] == direction for bit in bits]


def clock_tree(cells, design, ports):
    """Buffers and inverters that carry a clock from its port to the gates and registers"""
    tree = set()
    front = list(ports)
    seen = set(front)
    while front:
        bit = front.pop()
        for load in design.loads.get(bit, []):
            if load[0] != "cell":
                continue
            name, pin = load[1], load[2]
            cell = cells[design.instances[name][0]]
            if cell.clock_gate:
                if pin != cell.gate_pins.get("clock"):
                    continue
            elif cell.repeater() is None:
                continue
            else:
                tree.add(name)
            for bit in pins_of(cells, design, name, "output"):
                if bit not in seen:
                    seen.add(bit)
                    front.append(bit)
    return tree


def classify(cells, design, tree):
    """Unit and kind of every instance"""
    units = {}

    def unit_of(name):
        if name in units:
            return units[name]
        unit = named_unit(name)
        if unit is not None:
            units[name] = unit
            return unit

        # A tree buffer goes with the gate above it, and the clock root with the top level.
        if name in tree:
            gates, _ = netlist.clock_path(design, cells, pins_of(cells, design, name, "input")[0])
            unit = (named_unit(gates[0]) if gates else None) or TOP
            units[name] = unit
            return unit

        # Cells that the layout flow added, and logic that synthesis moved
        # out of its module, go with most of their loads, else with their
        # drivers. The guard ends loops through unnamed cells.
        units[name] = TOP
        votes = collections.Counter()
        for bit in pins_of(cells, design, name, "output"):
            for load in design.loads.get(bit, []):
                if load[0] == "cell":
                    votes[unit_of(load[1])] += 1
        if set(votes) <= {TOP}:
            for bit in pins_of(cells, design, name, "input"):
                kind, *where = design.driver(bit)
                if kind == "cell":
                    votes[unit_of(where[0])] += 1
        if len(votes) > 1:
            votes.pop(TOP, None)
        unit = votes.most_common(1)[0][0] if votes else TOP
        units[name] = unit
        return unit

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 10 * len(design.instances)))
    result = {}
    for name, (cell_name, _) in design.instances.items():
        cell = cells[cell_name]
        if cell_name.startswith("RM_"):
            kind = "macro"
        elif cell.clock_gate:
            kind = "gates"
        elif cell.sequential:
            kind = "registers"
        elif name in tree:
            kind = "tree"
        else:
            kind = "logic"
        result[name] = (unit_of(name), kind)
    return result


def root_branches(cells, design, tree, kinds):
    """Units that each buffer of the clock root serves alone, else 'shared'"""
    served = {}
    for name, (unit, kind) in kinds.items():
        if kind != "tree" or unit != TOP or named_unit(name):
            continue
        below = set()
        front = pins_of(cells, design, name, "output")
        while front:
            bit = front.pop()
            for load in design.loads.get(bit, []):
                if load[0] != "cell":
                    below.add(TOP)
                elif load[1] in tree:
                    front += pins_of(cells, design, load[1], "output")
                else:
                    below.add(named_unit(load[1]) or TOP)
        served[name] = below.pop() if len(below) == 1 else "shared"
    return served


def run(command, log, environment):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                env=dict(os.environ, **environment))
    if result.returncode != 0:
        sys.stdout.writelines(open(log).readlines()[-15:])
        raise SystemExit("FAIL %s exited with %d, see %s" % (command[0], result.returncode, log))


def unit_order(unit):
    fixed = ["scheduler", "fail store", "crossbar", "ingest", "result buffer", "registers", "MBIST", TOP]
    if unit.startswith("slot "):
        return (0, int(unit.split()[1]))
    return (1, fixed.index(unit) if unit in fixed else len(fixed))


def write_table(path, units, tables):
    """Quarter load by kind, and the totals of both loads"""
    columns = ["unit", "tree", "gates", "registers", "logic", "quarter", "full", "q/f %"]
    rows = []
    for unit in units + ["all"]:
        if unit == "all":
            quarter = [sum(value for (_, kind), value in tables["quarter"].items() if kind == wanted)
                       for wanted in KINDS]
            full = sum(tables["full"].values())
        else:
            quarter = [tables["quarter"][unit, kind] for kind in KINDS]
            full = sum(tables["full"][unit, kind] for kind in KINDS)
        rows.append([unit] + ["%.3f" % value for value in quarter + [sum(quarter), full]] +
                    ["%.1f" % (100.0 * sum(quarter) / full if full else 0.0)])
    widths = [max(len(row[index]) for row in rows + [columns]) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    with open(path, "w") as out:
        out.write(rule + "\n")
        out.write("  ".join(name.ljust(width) for name, width in zip(columns, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--layout", required=True, help="database or DEF of the same layout")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty files of the typical corner, cells and SRAMs")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--layout-tool", required=True)
    parser.add_argument("--activity", required=True,
                        help="work folder of the power check, which holds TEST.pins.saif")
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", help="also write the unit table here, as reStructuredText")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)

    try:
        cells, design = netlist.load(arguments.netlist, arguments.liberty)
    except (OSError, netlist.NetlistError) as error:
        netlist.fail(str(error))
    tree = clock_tree(cells, design, [port for port in ("clk", "pclk") if port in design.ports])
    kinds = classify(cells, design, tree)
    served = root_branches(cells, design, tree, kinds)
    scope = json.load(open(os.path.join(ROOT, "design.json")))["bench"]["top"] + "/dut"

    # power of every instance, from the activity that the power check recorded
    tables = {}
    roots = {}
    for label, test in LOADS:
        saif = os.path.join(os.path.abspath(arguments.activity), test + ".pins.saif")
        if not os.path.isfile(saif):
            raise SystemExit("FAIL no activity %s: run the power check first" % saif)
        groups_json = os.path.join(work, test + ".groups.json")
        instances_json = os.path.join(work, test + ".instances.json")
        run([arguments.layout_tool, "-threads", "4", "-exit", os.path.join(HERE, "power_breakdown.tcl")],
            os.path.join(work, test + ".log"),
            {"LAYOUT": os.path.abspath(arguments.layout),
             "LIBERTY": " ".join(os.path.abspath(path) for path in arguments.liberty),
             "SDC": os.path.abspath(arguments.sdc),
             "SPEF": os.path.abspath(arguments.spef) if arguments.spef else "",
             "SAIF": saif, "SCOPE": scope, "GROUP_JSON": groups_json, "INSTANCE_JSON": instances_json})
        groups = json.load(open(groups_json))
        for group in ("Total", "Macro", "Pad"):
            if group not in groups:
                raise SystemExit("FAIL %s has no group %s" % (groups_json, group))
        cells_mw = (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]) * 1e3

        # Fill, tap and antenna cells are in the layout only, and go with the top level.
        table = collections.defaultdict(float)
        root = collections.defaultdict(float)
        for entry in json.load(open(instances_json)):
            name = entry["name"].replace("\\", "")
            unit, kind = kinds.get(name, (TOP, "logic"))
            if kind == "macro":
                continue
            table[unit, kind] += entry["total"] * 1e3
            if name in served:
                root[served[name]] += entry["total"] * 1e3
        total = sum(table.values())
        if abs(total - cells_mw) > MOST_MISMATCH_MW:
            raise SystemExit("FAIL %s: instances add up to %.3f mW, the cells to %.3f mW" %
                             (test, total, cells_mw))
        tables[label] = table
        roots[label] = root
        print("%s (%s): %.3f mW in cells" % (label, test, total))

    # unit by kind, quarter against full
    units = sorted({unit for table in tables.values() for unit, _ in table}, key=unit_order)
    print()
    print("mW, typical corner; kinds: clock tree, clock gates, registers, logic")
    header = "%-14s" % "unit" + "".join("%8s" % kind[:6] for kind in KINDS)
    print(header + "  %8s" % "quarter" + "".join("%8s" % kind[:6] for kind in KINDS) + "  %8s  %7s  %6s" %
          ("full", "q/f %", "idle"))
    sums = {label: collections.defaultdict(float) for label in tables}
    for unit in units:
        line = "%-14s" % unit
        for label in ("quarter", "full"):
            values = [tables[label][unit, kind] for kind in KINDS]
            for kind, value in zip(KINDS, values):
                sums[label][kind] += value
            line += "".join("%8.3f" % value for value in values) + "  %8.3f" % sum(values)
        quarter = sum(tables["quarter"][unit, kind] for kind in KINDS)
        full = sum(tables["full"][unit, kind] for kind in KINDS)
        idle = sum(tables["idle"][unit, kind] for kind in KINDS)
        line += "  %7.1f  %6.3f" % (100.0 * quarter / full if full else 0.0, idle)
        print(line)
    line = "%-14s" % "all"
    for label in ("quarter", "full"):
        line += "".join("%8.3f" % sums[label][kind] for kind in KINDS) + "  %8.3f" % sum(sums[label].values())
    print(line + "  %7.1f" % (100.0 * sum(sums["quarter"].values()) / sum(sums["full"].values())))

    if arguments.table:
        write_table(arguments.table, units, tables)

    # the clock root by the units that a branch serves alone
    print()
    print("clock root (top level tree) by the units that a branch serves alone, mW")
    for unit in sorted(set(roots["full"]) | set(roots["quarter"]),
                       key=lambda unit: (unit == "shared", unit_order(unit) if unit != "shared" else 0)):
        print("%-14s %8.3f %8.3f %8.3f" % (unit, roots["quarter"][unit], roots["full"][unit], roots["idle"][unit]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
