# OpenROAD-flow-scripts configuration of the eight-slot derivative gilia_ras8
#
# The derivative is the release's design at SLOTS = 8, built from its own
# patched copy of the sources (make ras8-source). It takes every setting of
# release 1.1's configuration and lays out with the same scripts, which find
# the macros, slots and pins by query and take the slot count from the
# netlist. Its names, outline, clock entry and tree settings are its own.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# top module and netlist
export DESIGN_NAME = gilia_ras8
export DESIGN_NICKNAME = gilia_ras8
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/gilia_ras8.v

# The outline is frozen with the derivative's RTL. It is the one that
# flow/outline.tcl derives from the frozen synthesis (62% starting
# utilization at 3:2), which the floorplan stage still writes to outline.mk
# for the floorplan check.
export DIE_AREA = 0 0 3238.56 2169.72
export CORE_AREA = 10.08 11.34 3228.48 2158.38

# Clock
# The clock enters between stacks 0 and 1, straight above the root. The
# tree builder's sink clusters may span 150 um rather than 60, and its
# cells start at sg13g2_buf_4. On the derivative's placement (run ras8-04)
# this took the latest flop at the clock-tree stage from 3.05 to 2.65 ns,
# with 6,300 clock buffers against 10,800. A fixed level of four quarter
# buffers below the root gave 2.94 ns with the same settings and is not
# used.
export FOOTPRINT_TCL = $(FLOW_CONFIG_DIR)/ras8_floorplan.tcl
export CTS_ARGS = $(DERIVATIVE_CTS_ARGS)
# No SRAM clock may be tapped more than this before the latest flop.
export CLOCK_SKEW_BUDGET = 0.55

# Power grid
# Metal5 spreading straps every 14 rows instead of 26: the drop at full
# load comes mostly from spreading the current sideways between the
# upright TopMetal1 straps (run ras8-05). The offset is 4 rows above the
# release's, which keeps every strap clear of the ends of the TopMetal1
# strap pieces over the west corridor by at least 0.5 um; at the release's
# offset one piece ended under a strap and two TopVia1 arrays stood too
# close (run ras8-06).
export SPREAD_PITCH = 52.92
export SPREAD_OFFSET = 38.69
