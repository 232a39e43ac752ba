#!/usr/bin/env python3
"""Arcs of the hand-off Liberty models against flat timing of the final layout."""

import argparse
import bisect
import concurrent.futures
import os
import re
import subprocess
import sys

import check_handoff

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# An arc agrees within either bound. Beyond both it fails, unless the view
# is the pessimistic side for the chip (see SAFE).
ABSOLUTE_NS = 0.010
RELATIVE = 0.02

# mode, corner, model file after the top's name and SPEF file of each view
VIEWS = {
    "func-slow": ("func", "slow", "_slow.lib", "slow.spef"),
    "func-typ": ("func", "typ", "_typ.lib", "nominal.spef"),
    "func-fast": ("func", "fast", "_fast.lib", "fast.spef"),
    "shift-slow": ("shift", "slow", "_shift_slow.lib", "slow.spef"),
    "shift-fast": ("shift", "fast", "_shift_fast.lib", "fast.spef"),
}

# The side of each arc kind on which the view may lie beyond the bounds.
# A setup, recovery, hold or removal constraint that is larger asks more of
# the chip's path to the pin. A later clock-to-output leaves the chip less
# setup slack, and an earlier one less hold slack. Clock-tree latency
# steers the chip's balancing of its clocks against ours, where an error
# either way moves the capture edge that the port budgets assume, so it has
# no safe side.
SAFE = {
    "setup": "larger",
    "hold": "larger",
    "output max": "larger",
    "output min": "smaller",
    "latency max": None,
    "latency min": None,
}

CHECK_TYPES = {
    "setup_rising": "setup", "hold_rising": "hold",
    "recovery_rising": "setup", "removal_rising": "hold",
}
# The models write a reset pin's recovery and removal as setup and hold.
ROLES = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}
# arcs that no flat check gives a port; listed, not compared
UNCOMPARED = ("min_pulse_width", "minimum_period")


class CheckError(Exception):
    pass


# Liberty tables

def numbers(values, where):
    try:
        return [float(word) for word in ",".join(values if isinstance(values, list) else [values]).split(",")]
    except ValueError:
        raise CheckError(f"{where}: unreadable numbers")


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    position = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[position], axis[position + 1]
    weight = (point - low) / (high - low)
    return values[position] + weight * (values[position + 1] - values[position])


def lookup(library, table, conditions, where):
    """Value of a table at the conditions given by variable name"""
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    name = table.arguments[0] if table.arguments else "scalar"
    values = table.attributes.get("values")
    if values is None:
        raise CheckError(f"{where}: table without values")
    if name == "scalar":
        return numbers(values, where)[0]
    if name not in templates:
        raise CheckError(f"{where}: unknown template {name}")
    template = templates[name]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        if index is None or variable not in conditions:
            raise CheckError(f"{where}: no index or condition for {variable}")
        axes.append((numbers(index, where), conditions[variable]))
    rows = [numbers(row, where) for row in (values if isinstance(values, list) else [values])]
    if len(axes) == 1:
        flat = [value for row in rows for value in row]
        if len(flat) != len(axes[0][0]):
            raise CheckError(f"{where}: {len(flat)} values for {len(axes[0][0])} indices")
        return interpolate(axes[0][0], flat, axes[0][1])
    if len(rows) != len(axes[0][0]) or any(len(row) != len(axes[1][0]) for row in rows):
        raise CheckError(f"{where}: table shape differs from its indices")
    column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
    return interpolate(axes[0][0], column, axes[0][1])


def pin_capacitances(library, top):
    cell = next(cell for cell in library.find("cell") if cell.arguments == [top])
    found = {}
    for group in cell.groups:
        for pin in [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []:
            if "capacitance" in pin.attributes:
                found[pin.arguments[0]] = float(pin.attributes["capacitance"])
    return found


def view_arcs(path, top, chip):
    """{(kind, port, clock, edge): value} of a model as the chip's timing reads
    it: zero slew at the pins, the load beside the pin's own capacitance, and
    the block's derates and clock uncertainty"""
    library, ports, arcs = check_handoff.liberty_cell(path, top)
    capacitances = pin_capacitances(library, top)
    early, late = chip["derate"]
    found = {}
    skipped = {}
    for pin, direction, timing in arcs:
        kind = timing.attributes.get("timing_type", "combinational")
        related = timing.attributes.get("related_pin", pin)
        where = f"{os.path.basename(path)}: {pin} {kind} {related}"
        conditions = {"input_net_transition": 0.0, "related_pin_transition": 0.0,
                      "constrained_pin_transition": 0.0,
                      "total_output_net_capacitance": capacitances.get(pin, 0.0) + chip["load"]}
        if kind in CHECK_TYPES:
            role = CHECK_TYPES[kind]
            if related not in chip["uncertainty"]:
                raise CheckError(f"{where}: the constraints give {related} no uncertainty")
            margin = chip["uncertainty"][related][role]
            for edge in ("rise", "fall"):
                for table in timing.find(f"{edge}_constraint"):
                    key = (role, pin, related, edge)
                    if key in found:
                        raise CheckError(f"{where}: two {edge} tables")
                    found[key] = lookup(library, table, conditions, where) + margin
        elif kind == "rising_edge":
            side = "output min" if "sdf_cond" in timing.attributes else "output max"
            derate = early if side == "output min" else late
            for edge in ("rise", "fall"):
                for table in timing.find(f"cell_{edge}"):
                    key = (side, pin, related, edge)
                    if key in found:
                        raise CheckError(f"{where}: two {side} {edge} tables")
                    found[key] = lookup(library, table, conditions, where) * derate
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            side = "latency " + kind[:3]
            derate = early if side == "latency min" else late
            for edge in ("rise", "fall"):
                for table in timing.find(f"cell_{edge}"):
                    found[(side, pin, pin, edge)] = lookup(library, table, conditions, where) * derate
        elif kind in UNCOMPARED:
            skipped[kind] = skipped.get(kind, 0) + 1
        else:
            raise CheckError(f"{where}: arc type {kind} is not known to the comparison")
    return ports, found, skipped


# flat timing

def run_timing(view, arguments, folder):
    mode, corner, model, spef = VIEWS[view]
    os.makedirs(folder, exist_ok=True)
    arcs = os.path.join(folder, "arcs.tsv")
    log = os.path.join(folder, "timing.log")
    environment = dict(os.environ)
    environment.pop("TEST_PINS_FREE", None)
    if mode == "func":
        # as the functional models are written, with scan_en free
        environment["TEST_PINS_FREE"] = "1"
    environment.update({
        "LIBERTY": getattr(arguments, f"liberty_{corner}"), "LAYOUT": arguments.layout,
        "SPEF": os.path.join(arguments.parasitics, spef), "SDC": getattr(arguments, f"sdc_{mode}"),
        "ARCS": arcs,
    })
    if arguments.keep_timing and os.path.isfile(arcs) and open(arcs).read().endswith("end\n"):
        return arcs
    if os.path.exists(arcs):
        os.remove(arcs)
    command = [arguments.timer, "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit",
               os.path.join(ROOT, "scripts", "view_timing.tcl")]
    with open(log, "w") as out:
        status = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
    text = open(log, errors="replace").read()
    if status != 0 or "Error:" in text or "[ERROR" in text or not os.path.isfile(arcs) or "\nend\n" not in open(arcs).read():
        raise CheckError(f"{view}: flat timing exited with {status}, see {log}")
    return arcs


def flat_arcs(path):
    """{key: (value, bounded)} of the flat timing, with the clocks' periods"""
    periods = {}
    ports = {}
    checked = {}
    bounded = {}
    unclocked = 0

    def keep(found, key, value, worst):
        if key not in found or (value > found[key] if worst == "max" else value < found[key]):
            found[key] = value

    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        try:
            if words[0] == "period":
                periods[words[1]] = float(words[2])
            elif words[0] == "port":
                ports[words[1]] = words[2]
            elif words[0] == "latency":
                clock, source, side, kind, time, pin = words[1:7]
                keep(checked, (f"latency {side}", clock, clock, source), float(time), side)
            elif words[0] == "input":
                port, edge, side, clock, role, kind = words[1:7]
                start, arrival, required, slack, edge_time = (float(word) for word in words[7:12])
                if clock == "none":
                    unclocked += 1
                    continue
                if edge_time != 0.0:
                    raise CheckError(f"{path}:{number}: capture edge at {edge_time} ns, not the rising edge")
                # The constraint that gives the chip's single-cycle check at
                # the pin the slack that flat timing gives the path.
                value = periods[clock] - start - slack if side == "max" else start - slack
                found = bounded if kind == "path_delay" else checked
                keep(found, (ROLES[role], port, clock, edge), value, "max")
            elif words[0] == "output":
                port, edge, side, arrival, tag = words[1:6]
                clock, mark = tag.split()[3:5]
                if mark != "^":
                    raise CheckError(f"{path}:{number}: output launched by a falling edge")
                keep(checked, (f"output {side}", port, clock, edge), float(arrival), side)
            elif words[0] != "end":
                raise CheckError(f"{path}:{number}: unknown line '{words[0]}'")
        except (IndexError, ValueError, KeyError):
            raise CheckError(f"{path}:{number}: unreadable line")
    return checked, bounded, ports, unclocked


def chip_conditions(sdc):
    """Clock uncertainty and cell derates of a mode's constraints, which the
    chip's timing must give the model too"""
    uncertainty = {}
    derate = {}
    load = None
    for line in open(sdc):
        words = line.split()
        if words[:1] == ["set_clock_uncertainty"] and len(words) >= 4:
            role = words[1].lstrip("-")
            clocks = re.findall(r"\[get_clocks \{?([^]}]*)\}?\]", line)
            if role not in ("setup", "hold") or not clocks:
                raise CheckError(f"{sdc}: unreadable line '{line.strip()}'")
            for clock in clocks[0].split():
                uncertainty.setdefault(clock, {})[role] = float(words[2])
        elif words[:1] == ["set_timing_derate"] and "-cell_delay" in words:
            derate[words[1].lstrip("-")] = float(words[2])
        elif words[:1] == ["set_load"] and line.strip().endswith("[all_outputs]"):
            load = float(words[1])
    if set(derate) != {"early", "late"} or not uncertainty or load is None:
        raise CheckError(f"{sdc}: no cell derates, clock uncertainty or output load")
    return {"uncertainty": uncertainty, "derate": (derate["early"], derate["late"]), "load": load}


# comparison

def judge(kind, view, flat):
    difference = view - flat
    if abs(difference) <= ABSOLUTE_NS or abs(difference) <= RELATIVE * abs(flat):
        return "agrees"
    safe = SAFE[kind]
    if safe == "larger" and difference > 0 or safe == "smaller" and difference < 0:
        return "pessimistic"
    return "differs"


def compare(view, model_path, arcs_path, arguments):
    chip = chip_conditions(getattr(arguments, f"sdc_{VIEWS[view][0]}"))
    model_ports, model, skipped = view_arcs(model_path, arguments.top, chip)
    flat, bounded, flat_ports, unclocked = flat_arcs(arcs_path)
    lines = []
    counts = {"agrees": 0, "pessimistic": 0, "bounded": 0, "differs": 0, "missing": 0}
    if model_ports != flat_ports:
        lines.append(f"FAIL {view} ports: the model's differ from the layout's")
        counts["missing"] += 1
    for key in sorted(set(model) | set(flat) | set(bounded)):
        kind, port, clock, edge = key
        label = f"{view} {kind} {port} {clock} {edge}"
        if key not in model:
            counts["missing"] += 1
            value = flat[key] if key in flat else bounded[key]
            lines.append(f"FAIL {label}: flat {value:.3f}, not in the model")
        elif key not in flat and key in bounded:
            counts["bounded"] += 1
            lines.append(f"BOUND {label}: model {model[key]:.3f}, flat timing bounds the path by "
                         f"set_max_delay without clock latency ({bounded[key]:.3f} as a check at the pin)")
        elif key not in flat:
            counts["pessimistic"] += 1
            lines.append(f"PESS {label}: model {model[key]:.3f}, no flat check")
        else:
            verdict = judge(kind, model[key], flat[key])
            counts[verdict] += 1
            tag = {"agrees": "OK  ", "pessimistic": "PESS", "differs": "FAIL"}[verdict]
            lines.append(f"{tag} {label}: model {model[key]:.3f}, flat {flat[key]:.3f}, "
                         f"difference {model[key] - flat[key]:+.3f} ns")
    for kind, count in sorted(skipped.items()):
        lines.append(f"NOTE {view}: {count} {kind} arcs not compared")
    if unclocked:
        lines.append(f"NOTE {view}: {unclocked} input path ends without a capturing clock left out")
    return lines, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--handoff", required=True, help="folder of the Liberty models, named after --top")
    parser.add_argument("--layout", required=True, help="final DEF")
    parser.add_argument("--parasitics", required=True, help="folder of slow, nominal and fast SPEF")
    parser.add_argument("--sdc-func", required=True)
    parser.add_argument("--sdc-shift", required=True)
    parser.add_argument("--liberty-slow", required=True)
    parser.add_argument("--liberty-typ", required=True)
    parser.add_argument("--liberty-fast", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--view", action="append", default=[], help="some of " + " ".join(VIEWS))
    parser.add_argument("--timer", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=1, help="views timed at once")
    parser.add_argument("--keep-timing", action="store_true", help="compare with the flat arcs of an earlier run")
    arguments = parser.parse_args()

    views = arguments.view or list(VIEWS)
    unknown = [view for view in views if view not in VIEWS]
    if unknown:
        print(f"FAIL unknown views {' '.join(unknown)}")
        return 1
    models = {view: os.path.join(arguments.handoff, arguments.top + VIEWS[view][2]) for view in views}
    status = 0
    for view in views:
        model = models[view]
        if not os.path.isfile(model) or os.path.getsize(model) == 0:
            print(f"FAIL {view}: {model}: missing or empty")
            status = 1
    if status:
        return status

    timings = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        jobs = {view: pool.submit(run_timing, view, arguments, os.path.join(arguments.work, view))
                for view in views}
        for view, job in jobs.items():
            try:
                timings[view] = job.result()
            except CheckError as error:
                print(f"FAIL {error}")
                status = 1

    totals = {}
    for view in views:
        if view not in timings:
            continue
        try:
            lines, counts = compare(view, models[view], timings[view], arguments)
        except (CheckError, check_handoff.ViewError) as error:
            print(f"FAIL {view}: {error}")
            status = 1
            continue
        for line in lines:
            print(line)
        print(f"{view}: {counts['agrees']} agree, {counts['pessimistic']} pessimistic, "
              f"{counts['bounded']} bounded, {counts['differs']} differ, {counts['missing']} missing")
        for key, value in counts.items():
            totals[key] = totals.get(key, 0) + value
        if counts["differs"] or counts["missing"]:
            status = 1
    compared = sum(totals.values())
    print(f"views: {compared - totals.get('differs', 0) - totals.get('missing', 0)} passed, "
          f"{totals.get('differs', 0) + totals.get('missing', 0)} failed")
    return status


if __name__ == "__main__":
    sys.exit(main())
