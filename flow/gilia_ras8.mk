# OpenROAD-flow-scripts configuration of the eight-slot derivative gilia_ras8
#
# The derivative is release 1.2's design at SLOTS = 8, built from its own
# patched copy of the sources (make ras8-source). It takes every setting of
# release 1.1's configuration and lays out with the same scripts, which find
# the macros, slots and pins by query and take the slot count from the
# netlist. Only the outline is its own.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The outline is frozen with the derivative's RTL. It is the one that
# flow/outline.tcl derives from the frozen synthesis (62% starting
# utilization at 3:2), which the floorplan stage still writes to outline.mk
# for the floorplan check.
export DIE_AREA = 0 0 3238.56 2169.72
export CORE_AREA = 10.08 11.34 3228.48 2158.38
