#!/usr/bin/env python3
"""Runs each of the project's own checks on a seeded fault and expects it to fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The leaf buffer above the latest flop of clk at the slow corner in the
# final layout (check-clock-tree names the flop). It follows the layout, so
# it is looked up again whenever the tree is built anew.
LATEST_LEAF = "clkbuf_leaf_2_u_result_buffer__0035_"


class SeedError(Exception):
    pass


def rewrite(source, target, edit):
    """Copies a text file line by line through edit, which returns the new line"""
    with open(source) as inp, open(target, "w") as out:
        for line in inp:
            out.write(edit(line))


def count_edits(label, edits, wanted):
    if edits != wanted:
        raise SeedError("%s: %d edits made, %d wanted" % (label, edits, wanted))


def substitute(source, target, pattern, replacement, wanted, flags=0):
    text = open(source).read()
    text, edits = re.subn(pattern, replacement, text, flags=flags)
    if wanted is not None:
        count_edits(os.path.basename(source), edits, wanted)
    elif edits == 0:
        raise SeedError("%s: no match for %s" % (source, pattern))
    open(target, "w").write(text)
    return edits


class Seeds:
    def __init__(self, inputs, folder):
        self.inputs = inputs
        self.folder = folder

    def path(self, name):
        return os.path.join(self.folder, name)

    def missing(self):
        return self.path("missing")

    # placed DEF

    def pin_off_edge(self):
        """rec_valid moved from the west edge to the middle of the north edge of the placed DEF"""
        die = None
        in_pin = False
        edits = 0

        def edit(line):
            nonlocal die, in_pin, edits
            if line.startswith("DIEAREA"):
                die = [int(word) for word in re.findall(r"-?\d+", line)]
            if line.lstrip().startswith("- rec_valid + NET rec_valid"):
                in_pin = True
            elif in_pin and re.search(r"\+ (FIXED|PLACED) \(", line):
                in_pin = False
                edits += 1
                # the pin's box reaches 100 units above its origin
                return re.sub(r"\( -?\d+ -?\d+ \) \w+ ;", "( %d %d ) N ;" % (die[2] // 2 // 480 * 480, die[3] - 100), line)
            return line

        target = self.path("placed.def")
        rewrite(self.inputs.placed_def, target, edit)
        count_edits("rec_valid pin", edits, 1)
        return {"PLACED_DEF": target}

    def clock_over_stack(self):
        """clk moved 100 um east on the north edge, onto the keep-out of slot 0's stack SRAM"""
        in_pin = False
        edits = 0

        def edit(line):
            nonlocal in_pin, edits
            if line.lstrip().startswith("- clk + NET clk"):
                in_pin = True
            elif in_pin and re.search(r"\+ (FIXED|PLACED) \(", line):
                in_pin = False
                edits += 1
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                return line.replace(match.group(0), "( %d %s )" % (int(match.group(1)) + 100000, match.group(2)))
            return line

        target = self.path("placed.def")
        rewrite(self.inputs.placed_def, target, edit)
        count_edits("clk pin", edits, 1)
        return {"PLACED_DEF": target}

    def macro_in_halo(self):
        """slot 0's stack SRAM moved 15 um south, toward the logic below it"""
        name = r"g_slot\[0\].u_slot.u_stack.g_256x32.u_macro "
        edits = 0

        def edit(line):
            nonlocal edits
            if line.lstrip().startswith("- " + name):
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                edits += 1
                return line.replace(match.group(0), "( %s %d )" % (match.group(1), int(match.group(2)) - 15000))
            return line

        target = self.path("placed.def")
        rewrite(self.inputs.placed_def, target, edit)
        count_edits("stack SRAM of slot 0", edits, 1)
        return {"PLACED_DEF": target}

    def routing_above_metal5(self):
        """flow settings that route signals up to TopMetal1"""
        target = self.path("config.mk")
        substitute(self.inputs.flow_config, target, r"^(export MAX_ROUTING_LAYER =) Metal5$", r"\1 TopMetal1", 1, re.M)
        return {"FLOORPLAN_CONFIG": target}

    # route gate

    def route_layout(self):
        # The gate writes its list of unconstrained endpoints beside the
        # layout, so the layout is linked into the scratch folder.
        link = self.path("6_final.odb")
        if not os.path.lexists(link):
            os.symlink(os.path.realpath(os.path.join(self.inputs.results, "6_final.odb")), link)
        return link

    def edited_layout(self, fault):
        """copy of the final database with one fault, written by the layout tool"""
        target = self.path("6_final.odb")
        log = self.path("edit.log")
        command = ["make", "--no-print-directory", "-C", ROOT, "selftest-layout",
                   "EDIT_SOURCE=" + os.path.join(self.inputs.results, "6_final.odb"),
                   "EDIT_FAULT=" + fault, "EDIT_TARGET=" + target]
        with open(log, "w") as out:
            out.write(" ".join(command) + "\n")
            out.flush()
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.isfile(target):
            raise SeedError("layout edit %s exited with %d, see %s" % (fault, status, log))
        return target

    def misplaced_buffer(self):
        """final database with the first clock trunk buffer half a site east"""
        return {"ROUTE_LAYOUT": self.edited_layout("misplaced")}

    def rail_cut(self):
        """final database without the vias that join the lowest VDD rail to the grid"""
        return {"ROUTE_LAYOUT": self.edited_layout("rail_cut")}

    def wire_removed(self):
        """final database without the wire of net rec_valid"""
        return {"ROUTE_LAYOUT": self.edited_layout("unrouted")}

    def unconstrained_outputs(self):
        """SDC without the output delays of bist_done and bist_fail"""
        target = self.path("func.sdc")
        substitute(self.inputs.sdc, target, r"^set_output_delay .*\{bist_done bist_fail\}.*\n", "", 2, re.M)
        return {"ROUTE_LAYOUT": self.route_layout(), "ROUTE_SDC": target}

    def short_period(self):
        """SDC with the clk period cut from 6.25 to 5.50 ns"""
        target = self.path("func.sdc")
        substitute(self.inputs.sdc, target, r"^(create_clock -name clk -period) 6\.25 ", r"\1 5.50 ", 1, re.M)
        return {"ROUTE_LAYOUT": self.route_layout(), "ROUTE_SDC": target}

    def router_violation(self):
        """router report with one short added"""
        target = self.path("5_route_drc.rpt")
        shutil.copy(self.inputs.drc_report, target)
        with open(target, "a") as out:
            out.write("violation type: Short\n"
                      "\tsrcs: net208 net209\n"
                      "\tbbox = ( 598.46, 1950.1 ) - ( 598.66, 1950.3 ) on Layer Metal2\n")
        return {"ROUTE_LAYOUT": self.route_layout(), "ROUTE_DRC_REPORT": target}

    # netlist

    def gates_bypassed(self):
        """every clock gate replaced by a buffer from its CLK to its GCLK"""
        def bypass(match):
            pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
            return "sg13g2_buf_1 %s (.A(%s), .X(%s));" % (match.group(1), pins["CLK"], pins["GCLK"])

        target = self.path("gates_bypassed.v")
        substitute(self.inputs.netlist, target, r"sg13g2_slgcp_1 (\S+)\s*\((.*?)\);", bypass, None, re.S)
        return {"GATING_NETLIST": target}

    def gates_tied_open(self):
        """every clock gate's enable tied high"""
        target = self.path("gates_open.v")
        substitute(self.inputs.netlist, target, r"(sg13g2_slgcp_1 \S+\s*\(\.GATE\()[^()]*\)", r"\1 1'b1)", None)
        return {"GATING_NETLIST": target}

    def reset_removed(self):
        """reset of the bist_done flop tied off"""
        target = self.path("no_reset.v")
        substitute(self.inputs.netlist, target,
                   r"(\\u_mbist\.bist_done\$_DFFE_PP0P_\s*\([^;]*?\.RESET_B\()[^()]*\)", r"\1 1'b1)", 1)
        return {"XCHECK_NETLIST": target}

    def chain_flop(self):
        """the tenth flop of chain 5 in the flow's record"""
        chain = None
        members = []
        for line in open(self.inputs.scan_record):
            if line.startswith("chain "):
                chain = int(line.split()[1])
            elif chain == 5 and line.strip():
                members.append(line.strip())
        if len(members) < 10:
            raise SeedError("chain 5 of %s holds %d flops" % (self.inputs.scan_record, len(members)))
        return members[9]

    def tie_scan_pin(self, pin, value, name):
        flop = self.chain_flop().replace("\\", "")
        target = self.path(name)
        substitute(self.inputs.netlist, target,
                   r"(\\%s\s*\([^;]*?\.%s\()[^()]*\)" % (re.escape(flop), pin), r"\1 1'b%d)" % value, 1)
        return target

    def scan_input_tied(self):
        """scan input of the tenth flop of chain 5 tied low"""
        return {"SCAN_NETLIST": self.tie_scan_pin("SCD", 0, "scan_in_tied.v")}

    def scan_enable_tied(self):
        """scan enable of the tenth flop of chain 5 tied low"""
        return {"SCAN_NETLIST": self.tie_scan_pin("SCE", 0, "scan_enable_tied.v")}

    def record_swapped(self):
        """the flow's record with the ninth and tenth flops of chain 5 swapped"""
        lines = open(self.inputs.scan_record).readlines()
        start = lines.index(next(line for line in lines if line.startswith("chain 5 ")))
        lines[start + 9], lines[start + 10] = lines[start + 10], lines[start + 9]
        target = self.path("scan_chains.txt")
        open(target, "w").writelines(lines)
        return {"SCAN_RECORD": target}

    def gate_inverted(self):
        """one NAND2 of the APB registers made an AND2"""
        target = self.path("inverted.v")
        substitute(self.inputs.netlist, target,
                   r"sg13g2_nand2_1 (\\u_apb_regs\._212_\s*\([^;]*?)\.Y\(", r"sg13g2_and2_1 \1.X(", 1)
        return {"EQUIVALENCE_NETLIST": target}

    # final DEF

    def swap_masters(self, name, choose, master, wanted):
        edits = 0

        def edit(line):
            nonlocal edits
            match = re.match(r"(\s*- (\S+) )(\S+)( .*)$", line, re.S)
            if match and edits < wanted and choose(match.group(2), match.group(3)):
                edits += 1
                return match.group(1) + master + match.group(4)
            return line

        target = self.path(name)
        in_components = False

        def components_only(line):
            nonlocal in_components
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            return edit(line) if in_components else line

        rewrite(self.inputs.final_def, target, components_only)
        count_edits(name, edits, wanted)
        return target

    def delay_cells_added(self):
        """3,000 data buffers of the final DEF made delay cells"""
        target = self.swap_masters("hold.def", lambda name, master: name.startswith("rebuffer")
                                   and master == "sg13g2_buf_1", "sg13g2_dlygate4sd3_1", 3000)
        return {"HOLD_LAYOUT": target}

    def slow_trunk(self):
        """the first clock trunk buffer of the final DEF made a delay cell"""
        target = self.swap_masters("trunk.def", lambda name, master: name == "clock_trunk_1",
                                   "sg13g2_dlygate4sd3_1", 1)
        return {"CLOCK_TREE_LAYOUT": target}

    def slow_leaf(self):
        """the leaf buffer of the latest flop of clk in the final DEF made a delay cell"""
        target = self.swap_masters("leaf.def", lambda name, master: name == LATEST_LEAF,
                                   "sg13g2_dlygate4sd3_1", 1)
        return {"CLOCK_TREE_LAYOUT": target}

    def weak_leaf(self):
        """the leaf buffer of the latest flop of clk in the final DEF made the shortest delay cell"""
        target = self.swap_masters("weak_leaf.def", lambda name, master: name == LATEST_LEAF
                                   and master == "sg13g2_buf_4", "sg13g2_dlygate4sd1_1", 1)
        return {"CLOCK_TREE_LAYOUT": target}

    # parasitics

    def loaded_trunk(self):
        """100 pF added to the first clock trunk net in the nominal SPEF, at its driver"""
        net = None
        in_net = False
        edits = 0

        def edit(line):
            nonlocal net, in_net, edits
            if net is None and line.startswith("*") and line.endswith(" clock_trunk_net_1\n"):
                net = line.split()[0]
            if net and line.startswith("*D_NET "):
                words = line.split()
                in_net = words[1] == net
                if in_net:
                    edits += 1
                    return "*D_NET %s %g\n" % (net, float(words[2]) + 100.0)
            elif in_net and re.match(r"\d+ \*\d+:X \S+\s*$", line):
                in_net = False
                edits += 1
                words = line.split()
                return "%s %s %g\n" % (words[0], words[1], float(words[2]) + 100.0)
            return line

        target = self.path("nominal.spef")
        rewrite(self.inputs.nominal_spef, target, edit)
        count_edits("clock_trunk_net_1", edits, 2)
        return {"POWER_SPEF": target}

    # supply taps

    def tap_off_wire(self):
        """sign-off configuration with one VDD tap moved onto the VSS strap beside it"""
        target = self.path("gilia_ras.toml")
        substitute(os.path.join(ROOT, "signoff", "gilia_ras.toml"), target,
                   r'(sources\.VDD = \[\["TopMetal1", [0-9.]+, [0-9.]+\], \["TopMetal1", )741\.88', r"\g<1>704.08", 1)
        return {"TAPS_CONFIG": target}

    def tap_off_plan(self):
        """sign-off configuration with the south-east VDD tap moved to the next VDD strap east, off its planned crossing"""
        target = self.path("gilia_ras.toml")
        substitute(os.path.join(ROOT, "signoff", "gilia_ras.toml"), target,
                   r'(sources\.VDD = \[\["TopMetal1", [0-9.]+, [0-9.]+\], \["TopMetal1", [0-9.]+, [0-9.]+\], \["TopMetal1", )2178\.28',
                   r"\g<1>2253.88", 1)
        return {"TAPS_CONFIG": target}

    # hand-off views

    def handoff_views(self, changed):
        """links to every view but the one that the case changes"""
        for name in os.listdir(self.inputs.handoff):
            if name not in ("logs", changed):
                os.symlink(os.path.realpath(os.path.join(self.inputs.handoff, name)), self.path(name))
        return os.path.join(self.inputs.handoff, changed), self.path(changed)

    def pin_removed(self):
        """LEF of the hand-off views without the pin irq"""
        source, target = self.handoff_views("gilia_ras.lef")
        substitute(source, target, r"^  PIN irq\n.*?^  END irq\n", "", 1, re.M | re.S)
        return {"HANDOFF_DIR": self.folder}

    def shift_port_removed(self):
        """slow shift model without the pin scan_en"""
        source, target = self.handoff_views("gilia_ras_shift_slow.lib")
        substitute(source, target, r'^    pin\("scan_en"\) \{\n.*?\n    \}\n', "", 1, re.M | re.S)
        return {"HANDOFF_DIR": self.folder}

    def shift_clock_swapped(self):
        """slow shift model with the arcs of scan_in[15] on clk, where chain 15 shifts on pclk"""
        source, target = self.handoff_views("gilia_ras_shift_slow.lib")
        substitute(source, target, r'(    pin\("scan_in\[15\]"\) \{\n.*?\n    \}\n)',
                   lambda match: match.group(1).replace('related_pin : "pclk"', 'related_pin : "clk"'), 1, re.S)
        if open(target).read().count('related_pin : "pclk"') == open(source).read().count('related_pin : "pclk"'):
            raise SeedError("no arc of scan_in[15] was on pclk")
        return {"HANDOFF_DIR": self.folder}

    def shift_model_functional(self):
        """the functional slow model in place of the slow shift model"""
        source, target = self.handoff_views("gilia_ras_shift_slow.lib")
        shutil.copy(os.path.join(self.inputs.handoff, "gilia_ras_slow.lib"), target)
        return {"HANDOFF_DIR": self.folder}

    def edit_chain(self, index, edit):
        """scan view with the lines of one chain, from its comment to its STOP, passed through edit"""
        source, target = self.handoff_views("gilia_ras_scan.def")
        lines = open(source).read().split("\n")
        start = lines.index(next(line for line in lines if line.startswith("# chain %d: " % index)))
        stop = next(number for number in range(start, len(lines)) if "+ STOP " in lines[number])
        lines[start:stop + 1] = edit(lines[start:stop + 1])
        open(target, "w").write("\n".join(lines))
        return {"HANDOFF_DIR": self.folder}

    def chain_swapped(self):
        """scan view with the ninth and tenth flops of chain 5 swapped"""
        def edit(lines):
            first = lines.index("    + ORDERED") + 1
            lines[first + 8], lines[first + 9] = lines[first + 9], lines[first + 8]
            return lines
        return self.edit_chain(5, edit)

    def chain_length_wrong(self):
        """scan view whose comment gives chain 3 one flop more than it lists"""
        def edit(lines):
            count = sum(1 for line in lines if "( IN " in line)
            lines[0] = lines[0].replace(", %d flops," % count, ", %d flops," % (count + 1))
            return lines
        return self.edit_chain(3, edit)

    def chain_end_moved(self):
        """scan view with chain 7 ending at scan_out[8], its comment too"""
        def edit(lines):
            return [line.replace("scan_out[7]", "scan_out[8]") for line in lines]
        return self.edit_chain(7, edit)

    def chain_clock_wrong(self):
        """scan view with chain 3 on pclk, in its PARTITION and its comment"""
        def edit(lines):
            return [line.replace("clock clk,", "clock pclk,").replace("+ PARTITION clk", "+ PARTITION pclk")
                    for line in lines]
        return self.edit_chain(3, edit)

    def chain_enable_tied(self):
        """hand-off netlist with the scan enable of the tenth flop of chain 5 tied low"""
        source, target = self.handoff_views("gilia_ras.v")
        flop = self.chain_flop().replace("\\", "")
        substitute(source, target, r"(\\%s\s*\([^;]*?\.SCE\()[^()]*\)" % re.escape(flop), r"\1 1'b0)", 1)
        return {"HANDOFF_DIR": self.folder}

    def view_arc_altered(self):
        """slow functional model with the rise setup of rec_valid 0.2 ns smaller, which asks too little of the chip"""
        source = os.path.join(self.inputs.handoff, "gilia_ras_slow.lib")
        target = self.path("gilia_ras_slow.lib")

        def lower(match):
            rows = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: "%.5f" % (float(number.group(0)) - 0.2),
                          match.group(2))
            return match.group(1) + rows

        substitute(source, target,
                   r'(    pin\("rec_valid"\) \{\n(?:(?!    pin\().)*?timing_type : setup_rising;\n'
                   r'\s*rise_constraint\(\w+\) \{\n)(\s*values\([^;]*\);)', lower, 1, re.S)
        return {"VIEWS_HANDOFF": self.folder, "VIEWS": "func-slow"}


# case, make target, seed, expected line
CASES = [
    ("floorplan-pin", "check-floorplan", "pin_off_edge", r"^FAIL  pin_sides: .*rec_valid on north"),
    ("floorplan-halo", "check-floorplan", "macro_in_halo", r"^FAIL  macro_halo: [1-9]"),
    ("floorplan-clock", "check-floorplan", "clock_over_stack", r"^FAIL  clock_entry: .*clk over the keep-out"),
    ("floorplan-layers", "check-floorplan", "routing_above_metal5", r"^FAIL  routing_layers: "),
    ("floorplan-missing", "check-floorplan", {"PLACED_DEF": None}, r"^check_floorplan: cannot read"),
    ("route-unconstrained", "check-route", "unconstrained_outputs", r"^FAIL route_unconstrained: 2 unconstrained"),
    ("route-period", "check-route", "short_period", r"^FAIL route_setup_slow: setup WNS -"),
    ("route-violation", "check-route", "router_violation", r"^FAIL route_drc: 1 router violations"),
    ("route-placement", "check-route", "misplaced_buffer", r"^FAIL route_placement: check_placement"),
    ("route-grid", "check-route", "rail_cut", r"^FAIL route_grid_VDD: check_power_grid VDD"),
    ("route-unrouted", "check-route", "wire_removed", r"^FAIL route_unrouted: 1 signal nets without wires"),
    ("route-missing", "check-route", {"ROUTE_LAYOUT": None}, r"^ERROR: LAYOUT is not set or not readable"),
    ("gating-bypassed", "check-gating", "gates_bypassed", r"^FAIL gated flops"),
    ("gating-open", "check-gating", "gates_tied_open", r"^FAIL gated flops"),
    ("gating-missing", "check-gating", {"GATING_NETLIST": None}, r"^ERROR: .*No such file"),
    ("hold-delay", "check-hold-buffers", "delay_cells_added", r"^FAIL hold buffers take"),
    ("hold-missing", "check-hold-buffers", {"HOLD_LAYOUT": None}, r"^ERROR: cannot read"),
    ("clock-trunk", "check-clock-tree", "slow_trunk", r"^FAIL slow clk: insertion"),
    ("clock-leaf", "check-clock-tree", "slow_leaf", r"^FAIL slow clk: skew"),
    ("clock-flop-skew", "check-clock-tree", "weak_leaf", r"^FAIL slow clk: flop skew"),
    ("clock-missing", "check-clock-tree", {"CLOCK_TREE_LAYOUT": None}, r"^ERROR: cannot read"),
    ("power-trunk", "check-power", "loaded_trunk", r"^FAIL idle at"),
    ("power-missing", "check-power", {"POWER_NETLIST": None}, r"^FAIL .*gatesim\.sh exited"),
    ("taps-off-wire", "check-taps", "tap_off_wire",
     r"^FAIL VDD tap 1 at \(704\.08, 486\.12\) lies off every TopMetal1 wire of VDD"),
    ("taps-off-plan", "check-taps", "tap_off_plan", r"^FAIL VDD tap 2 at \(2253\.88, 486\.12\) is not the planned crossing"),
    ("taps-missing", "check-taps", {"TAPS_LAYOUT": None}, r"^FAIL .*No such file"),
    ("xcheck-reset", "check-xcheck", "reset_removed", r"XCHECK FAIL: unknown control outputs"),
    ("xcheck-missing", "check-xcheck", {"XCHECK_NETLIST": None}, r"^xcheck netlist: FAIL"),
    ("scan-input", "check-scan", "scan_input_tied", r"chain 5: after 9 flops"),
    ("scan-enable", "check-scan", "scan_enable_tied", r"SCAN FAIL: 1 of 16 chains"),
    ("scan-record", "check-scan", "record_swapped", r"^FAIL chain 5: .* in another order"),
    ("scan-missing", "check-scan", {"SCAN_NETLIST": None}, r"^ERROR: .*No such file"),
    ("equivalence-inverted", "equivalence", "gate_inverted", r"^FAIL equivalence_rtl: no proof \(exit 1\)"),
    ("equivalence-missing", "equivalence", {"EQUIVALENCE_NETLIST": None}, r"^FAIL equivalence_rtl: no proof"),
    ("handoff-lef", "check-handoff", "pin_removed", r"^  LEF lacks port irq"),
    ("handoff-missing", "check-handoff", {"HANDOFF_DIR": None}, r"gilia_ras\.v: missing"),
    ("handoff-shift-port", "check-handoff", "shift_port_removed", r"^  gilia_ras_shift_slow\.lib lacks port scan_en"),
    ("handoff-shift-clock", "check-handoff", "shift_clock_swapped",
     r"^  scan_in\[15\] is timed against clk, the netlist shifts it on pclk"),
    ("handoff-shift-functional", "check-handoff", "shift_model_functional",
     r"^  library gilia_ras_slow is not named as a shift model"),
    ("handoff-scan-order", "check-handoff", "chain_swapped", r"^  chain 5: flop 9 .* takes SCD from "),
    ("handoff-scan-length", "check-handoff", "chain_length_wrong", r"^  chain 3: lists 1523 flops, its comment says 1524"),
    ("handoff-scan-end", "check-handoff", "chain_end_moved", r"^  chain 7: scan_out\[8\] is driven from "),
    ("handoff-scan-clock", "check-handoff", "chain_clock_wrong", r"^  chain 3: flop 1 .* is clocked from clk, the chain from pclk"),
    ("handoff-scan-enable", "check-handoff", "chain_enable_tied", r"^  chain 5: flop 10 .* takes SCE from constant 0"),
    ("views-arc", "check-views", "view_arc_altered", r"^FAIL func-slow setup rec_valid clk rise: model "),
    ("views-missing", "check-views", {"VIEWS_HANDOFF": None}, r"^FAIL func-slow: .*missing or empty"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="scratch folder, emptied case by case")
    parser.add_argument("--results", required=True, help="the flow's results folder")
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--flow-config", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--nominal-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--drc-report", required=True)
    parser.add_argument("--scan-record", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--case", action="append", default=[], help="run only cases of this name or prefix")
    arguments = parser.parse_args()

    cases = [case for case in CASES
             if not arguments.case or any(case[0] == name or case[0].startswith(name + "-")
                                          for name in arguments.case)]
    if not cases:
        print("FAIL no case matches %s" % " ".join(arguments.case))
        return 1

    caught = 0
    missed = 0
    for name, target, seed, expected in cases:
        folder = os.path.join(os.path.abspath(arguments.work), name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        seeds = Seeds(arguments, folder)
        log = os.path.join(folder, "check.log")
        started = time.time()
        try:
            if isinstance(seed, dict):
                overrides = {key: value or seeds.missing() for key, value in seed.items()}
            else:
                overrides = getattr(seeds, seed)()
        except (OSError, SeedError, StopIteration, KeyError) as error:
            print("FAIL %s: the bad input could not be built: %s" % (name, error))
            missed += 1
            continue
        # Every run writes its reports and work files into the case's folder.
        overrides.setdefault("CHECKS_DIR", os.path.join(folder, "checks"))
        overrides.setdefault("EQUIVALENCE_WORK", os.path.join(folder, "equivalence"))
        command = ["make", "--no-print-directory", "-C", ROOT, target] + \
            ["%s=%s" % item for item in sorted(overrides.items())]
        with open(log, "w") as out:
            out.write(" ".join(command) + "\n")
            out.flush()
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
        seconds = time.time() - started
        text = open(log, errors="replace").read()
        found = re.search(expected, text, re.M)
        if status != 0 and found:
            caught += 1
            line = text[text.rfind("\n", 0, found.start()) + 1:].split("\n", 1)[0].strip()
            print("PASS %s: %s failed in %.0f s with '%s'" % (name, target, seconds, line))
        else:
            missed += 1
            verdict = "passed" if status == 0 else "failed (exit %d) without the expected line" % status
            print("FAIL %s: %s %s on the bad input in %.0f s, see %s" % (name, target, verdict, seconds, log))
    print("selftest: %d passed, %d failed" % (caught, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
