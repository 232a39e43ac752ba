# OpenROAD-flow-scripts configuration of the eight-slot derivative gilia_ras8
#
# The derivative is release 1.2's design at SLOTS = 8, built from its own
# patched copy of the sources (make ras8-source). It takes every setting of
# release 1.1's configuration and lays out with the same scripts, which find
# the macros, slots and pins by query and take the slot count from the
# netlist. Only the outline is its own.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Outline: until the derivative's RTL freeze, the one that flow/outline.tcl
# derives from its synthesis (62% starting utilization at 3:2), which the
# floorplan stage writes to outline.mk before the floorplan is made.
-include $(WORK_HOME)/outline.mk
