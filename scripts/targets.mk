# Checks of the specification's targets that sign-off does not make.
# Each takes its inputs from the variables below, which default to the
# final layout of the flow. For an earlier stage, set them on the command
# line, for example
#   make check-clock-tree CLOCK_TREE_LAYOUT=$(RESULTS)/4_cts.odb CLOCK_TREE_SPEF_SLOW= CLOCK_TREE_SPEF_FAST=

WORK ?= $(CURDIR)/build/gilia_ras
TOP ?= gilia_ras
RESULTS ?= $(WORK)/results/ihp-sg13g2/$(TOP)/base
REPORTS ?= $(WORK)/reports/ihp-sg13g2/$(TOP)/base
FUNCTIONAL_SDC ?= constraints/func.sdc
CHECKS_DIR ?= $(WORK)/checks

# Liberty by corner, cells first
CHECK_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
CHECK_SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
CHECK_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_TYPICAL_LIBERTY := $(CHECK_CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_LIBS)/$(sram)_typ_1p20V_25C.lib)
CHECK_SLOW_LIBERTY := $(CHECK_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)
CHECK_FAST_LIBERTY := $(CHECK_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_LIBS)/$(sram)_fast_1p32V_m55C.lib)

# inputs
GATING_NETLIST ?= $(RESULTS)/6_final.v
HOLD_LAYOUT ?= $(RESULTS)/6_final.odb
CLOCK_TREE_LAYOUT ?= $(RESULTS)/6_final.odb
FINAL_PARASITICS ?= $(WORK)/final/parasitics
CLOCK_TREE_SPEF_SLOW ?= $(FINAL_PARASITICS)/slow.spef
CLOCK_TREE_SPEF_FAST ?= $(FINAL_PARASITICS)/fast.spef
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_LAYOUT ?= $(RESULTS)/6_final.odb
POWER_SPEF ?= $(FINAL_PARASITICS)/nominal.spef
XCHECK_NETLIST ?= $(RESULTS)/6_final.v
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_RECORD ?= $(RESULTS)/scan_chains.txt

.PHONY: check-gating check-hold-buffers check-clock-tree check-power check-xcheck check-scan check-taps

check-gating:
	python3 scripts/clock_gating.py $(GATING_NETLIST) $(addprefix --liberty ,$(CHECK_TYPICAL_LIBERTY))

check-hold-buffers:
	LAYOUT=$(HOLD_LAYOUT) $(LAYOUT_EXE) -threads 4 -exit scripts/hold_buffers.tcl

# Both corners run, and either one can fail the target.
check-clock-tree:
	@status=0; \
	LAYOUT=$(CLOCK_TREE_LAYOUT) CORNER=slow LIBERTY="$(CHECK_SLOW_LIBERTY)" SDC=$(FUNCTIONAL_SDC) \
	  SPEF=$(CLOCK_TREE_SPEF_SLOW) $(LAYOUT_EXE) -threads 4 -exit scripts/clock_tree.tcl || status=1; \
	LAYOUT=$(CLOCK_TREE_LAYOUT) CORNER=fast LIBERTY="$(CHECK_FAST_LIBERTY)" SDC=$(FUNCTIONAL_SDC) \
	  SPEF=$(CLOCK_TREE_SPEF_FAST) $(LAYOUT_EXE) -threads 4 -exit scripts/clock_tree.tcl || status=1; \
	exit $$status

check-power:
	python3 scripts/power_ratios.py --netlist $(POWER_NETLIST) --layout $(POWER_LAYOUT) \
	  $(addprefix --liberty ,$(CHECK_TYPICAL_LIBERTY)) --sdc $(FUNCTIONAL_SDC) --spef "$(POWER_SPEF)" \
	  --layout-tool $(LAYOUT_EXE) --work $(CHECKS_DIR)/power

# Power by unit and kind of cell, from the activity that check-power left
POWER_BREAKDOWN_DIR ?= $(CHECKS_DIR)/power-breakdown
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py --netlist $(POWER_NETLIST) --layout $(POWER_LAYOUT) \
	  $(addprefix --liberty ,$(CHECK_TYPICAL_LIBERTY)) --sdc $(FUNCTIONAL_SDC) --spef "$(POWER_SPEF)" \
	  --layout-tool $(LAYOUT_EXE) --activity $(CHECKS_DIR)/power --work $(POWER_BREAKDOWN_DIR) \
	  --table $(POWER_BREAKDOWN_DIR)/units.rst

# supply taps of the sign-off configuration on the chip's strap plan
TAPS_CONFIG ?= signoff/gilia_ras.toml
TAPS_LAYOUT ?= $(WORK)/final/$(TOP).def
TAPS_POINTS ?=
check-taps:
	python3 scripts/power_taps.py $(TAPS_LAYOUT) --check $(TAPS_CONFIG) $(if $(TAPS_POINTS),--points $(TAPS_POINTS))

check-xcheck:
	tools/xcheck.sh $(XCHECK_NETLIST) $(CHECKS_DIR)/xcheck

check-scan:
	tools/scan_shift.sh $(SCAN_NETLIST) $(CHECKS_DIR)/scan $(SCAN_RECORD)

# Each check above, the floorplan check, the route gate, the equivalence
# proof and the hand-off check, run on a seeded fault of the final layout
# that it must fail. Bad inputs and logs go to SELFTEST_DIR; SELFTEST_CASES
# picks cases by name or by check, for example SELFTEST_CASES="scan route-period".
SELFTEST_DIR ?= $(WORK)/selftest
SELFTEST_CASES ?=

.PHONY: check-selftest
check-selftest: handoff
	python3 scripts/check_selftest.py --work $(SELFTEST_DIR) --results $(RESULTS) \
	  --placed-def $(RESULTS)/placed.def --flow-config flow/config.mk --final-def $(FINAL_DIR)/$(TOP).def \
	  --netlist $(RESULTS)/6_final.v --nominal-spef $(FINAL_PARASITICS)/nominal.spef --sdc $(FUNCTIONAL_SDC) \
	  --drc-report $(REPORTS)/5_route_drc.rpt \
	  --scan-record $(RESULTS)/scan_chains.txt --handoff $(HANDOFF_DIR) $(addprefix --case ,$(SELFTEST_CASES))

# A copy of a routed database with one fault that the route gate must
# find: EDIT_FAULT is misplaced, rail_cut or unrouted.
EDIT_SOURCE ?= $(RESULTS)/6_final.odb
EDIT_FAULT ?=
EDIT_TARGET ?=

.PHONY: selftest-layout
selftest-layout: final
	LAYOUT=$(EDIT_SOURCE) EDIT=$(EDIT_FAULT) TARGET=$(EDIT_TARGET) \
	  $(LAYOUT_EXE) -threads 4 -exit scripts/selftest_edit_layout.tcl

# seeded RTL faults that the bench's SRAM checks must report (run bench-01),
# on the release's patched sources, whose MBIST groups take the cases of
# eco1/ in place of release 1.1's; SRAM_FAULT_CASES picks cases by name
SRAM_FAULT_DIR ?= $(WORK)/sram-faults
SRAM_FAULT_CASES ?=

.PHONY: check-sram-faults
check-sram-faults: source
	SOURCE=$(RELEASE_SOURCE) VARIANT=eco1 JOBS=$(THREADS) \
	  scripts/sram_fault_cases.sh $(SRAM_FAULT_DIR) $(SRAM_FAULT_CASES)
