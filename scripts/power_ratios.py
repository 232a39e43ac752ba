#!/usr/bin/env python3
"""Standard-cell power at idle, quarter load and full load, and their ratios"""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
RUNS = [("full", "workload"), ("quarter", "quarter"), ("idle", "idle")]
MOST_IDLE_PCT = 15.0
MOST_QUARTER_PCT = 40.0


def run(command, log, environment=None):
    """Runs a command into a log, and fails on its exit code"""
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT,
                                env=dict(os.environ, **(environment or {})))
    if result.returncode != 0:
        with open(log) as text:
            tail = text.readlines()[-15:]
        sys.stdout.writelines(tail)
        raise SystemExit("FAIL %s exited with %d, see %s" % (command[0], result.returncode, log))
    return open(log).read()


def figure(text, name, source):
    values = re.findall(r"^FIGURE %s (\S+)$" % name, text, re.M)
    if len(values) != 1:
        raise SystemExit("FAIL %s gives FIGURE %s %d times" % (source, name, len(values)))
    return float(values[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the layout")
    parser.add_argument("--layout", required=True, help="database or DEF of the same layout")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty files of the typical corner, cells and SRAMs")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="", help="parasitics; estimated from the placement without")
    parser.add_argument("--layout-tool", required=True, help="the place and route tool's command")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    netlist = os.path.abspath(arguments.netlist)
    liberty = [os.path.abspath(path) for path in arguments.liberty]
    liberty_arguments = [word for path in liberty for word in ("--liberty", path)]

    bench = json.load(open(os.path.join(ROOT, "design.json")))["bench"]["top"]
    scope = bench + "/dut"

    # Each test runs whole for its verdict and its load window, then again
    # up to the window's end with the activity of the window recorded.
    results = {}
    for label, test in RUNS:
        text = run([os.path.join(ROOT, "tools", "gatesim.sh"), netlist, test, work],
                   os.path.join(work, test + ".run.log"))
        start = figure(text, "load_start_ns", test)
        end = figure(text, "load_end_ns", test)
        if end <= start:
            raise SystemExit("FAIL %s: empty window %g to %g ns" % (test, start, end))
        run([os.path.join(ROOT, "tools", "gatesim.sh"), netlist, test, work, str(start), str(end)],
            os.path.join(work, test + ".window.log"))

        # activity of nets onto pins
        pins = os.path.join(work, test + ".pins.saif")
        run([sys.executable, os.path.join(HERE, "saif_pins.py"), netlist,
             os.path.join(work, test + ".saif"), pins, "--scope", scope] + liberty_arguments,
            os.path.join(work, test + ".pins.log"))

        report = os.path.join(work, test + ".power.json")
        text = run([arguments.layout_tool, "-threads", "4", "-exit", os.path.join(HERE, "power_report.tcl")],
                   os.path.join(work, test + ".power.log"),
                   {"LAYOUT": os.path.abspath(arguments.layout), "LIBERTY": " ".join(liberty),
                    "SDC": os.path.abspath(arguments.sdc),
                    "SPEF": os.path.abspath(arguments.spef) if arguments.spef else "",
                    "SAIF": pins, "SCOPE": scope, "POWER_JSON": report})
        groups = json.load(open(report))
        for group in ("Total", "Macro", "Pad"):
            if group not in groups:
                raise SystemExit("FAIL %s has no group %s" % (report, group))
        parasitics = re.search(r"^activity on .* parasitics (.*)$", text, re.M)
        results[label] = {
            "test": test, "start": start, "end": end,
            "cells": (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]) * 1e3,
            "macros": groups["Macro"]["total"] * 1e3,
            "parasitics": parasitics.group(1) if parasitics else "unknown",
        }

    full = results["full"]["cells"]
    if full <= 0:
        raise SystemExit("FAIL full-load standard-cell power is %g mW" % full)
    print("netlist %s, layout %s, parasitics %s" % (arguments.netlist, arguments.layout,
                                                   results["full"]["parasitics"]))
    print("load     test      window (ns)          cells (mW)  SRAMs (mW, estimate)")
    for label, _ in RUNS:
        result = results[label]
        print("%-8s %-9s %8.0f to %8.0f  %10.3f  %10.3f" % (label, result["test"], result["start"],
                                                         result["end"], result["cells"], result["macros"]))
        print("FIGURE power_cells_%s_mw %.3f" % (label, result["cells"]))
        print("FIGURE power_srams_%s_mw_estimate %.3f" % (label, result["macros"]))
    idle = 100.0 * results["idle"]["cells"] / full
    quarter = 100.0 * results["quarter"]["cells"] / full
    print("FIGURE idle_over_full_pct %.2f" % idle)
    print("FIGURE quarter_over_full_pct %.2f" % quarter)

    failed = False
    for name, share, most in (("idle", idle, MOST_IDLE_PCT),
                              ("quarter load", quarter, MOST_QUARTER_PCT)):
        if share > most:
            print("FAIL %s at %.2f%% of full load, more than %.0f%%" % (name, share, most))
            failed = True
        else:
            print("PASS %s at %.2f%% of full load, at most %.0f%%" % (name, share, most))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
