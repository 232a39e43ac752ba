# OpenROAD-flow-scripts configuration of gilia_ras

export DESIGN_NAME = gilia_ras
export DESIGN_NICKNAME = gilia_ras
export PLATFORM = ihp-sg13g2

FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_CONFIG_DIR)/..)

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/gilia_ras.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export TEST_PINS_FREE = 1

# SRAM views
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(FLOW_CONFIG_DIR)/parasitics.tcl
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)

# floorplan
# The outline is frozen with the RTL. It is the one that flow/outline.tcl
# derives from the synthesis of the frozen RTL (62% starting utilization
# at 3:2), which the floorplan stage still writes to outline.mk for the
# floorplan check.
export DIE_AREA = 0 0 2930.88 1961.82
export CORE_AREA = 10.08 11.34 2920.80 1950.48
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_CONFIG_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_CONFIG_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Macros, keep-outs, slot regions and pins are placed with the floorplan,
# so the flow's own macro and pin placement is skipped. The pad views that
# the platform loads for a footprint are not wanted in a block.
export FOOTPRINT_TCL = $(FLOW_CONFIG_DIR)/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_CONFIG_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.66
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_CONFIG_DIR)/pre_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_CONFIG_DIR)/place_repair.tcl

# clock tree
# Port budgets follow the tree, so timing repair after the tree runs in
# the hook, once the constraints have been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_CONFIG_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_CONFIG_DIR)/post_cts.tcl
export FUNCTIONAL_SDC = $(SDC_FILE)
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export HOLD_SLACK_MARGIN = 0.1
# The sign-off extracts the layout afresh from its DEF and finds about 11%
# more capacitance on long nets than the flow does: on the first 6-slot
# layout a slot path read +0.12 ns here and -0.37 ns there, so setup is
# repaired to 0.5 ns, and the ECO stage extracts as the sign-off does.
export SETUP_SLACK_MARGIN = 0.5

# routing
export SKIP_INCREMENTAL_REPAIR = 0
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
