# Gilia-RAS build
#
# Each stage keeps its database and runs again only when the content of its
# inputs changes: a stage's stamp holds the checksum of its inputs, which
# include the stamp of the stage before it. Only the checksums enter the
# stamp, not the file names, so a checkout in another folder keeps the
# stages of a copied build folder.

include tools/tools.mk
include scripts/targets.mk

# The placer and router give the same layout again only at the same thread
# count. The released layout was built at 4 threads.
THREADS ?= 4
RTL_DIR ?= rtl
WORK ?= $(CURDIR)/build/gilia_ras
TOP ?= gilia_ras
SYNTH_DIR := $(WORK)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
RESULTS := $(WORK)/results/ihp-sg13g2/$(TOP)/base
REPORTS := $(WORK)/reports/ihp-sg13g2/$(TOP)/base
STAMPS := $(WORK)/stamps
FUNCTIONAL_SDC := constraints/func.sdc

# ECO 1 after release 1.1 builds in a folder of its own (see below).
ECO1_WORK ?= $(CURDIR)/build/gilia_ras_eco1
ECO1_STAMPS := $(ECO1_WORK)/stamps
ECO1_RESULTS := $(ECO1_WORK)/results/ihp-sg13g2/gilia_ras/base

# The flow's configuration: release 1.1's, or a derivative's that includes it,
# with the derivative's own floorplan script as a further stage input.
FLOW_CONFIG ?= flow/config.mk
FLOORPLAN_HOOKS ?=
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)

# $(1) stage, $(2) inputs, $(3) database that the stage leaves, $(4) recipe target
define stage
@mkdir -p $(STAMPS); \
sum=$$(sha256sum $(2) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
if [ -f $(3) ] && [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$sum" ]; then \
  echo "$(1): inputs unchanged, $(3) kept"; \
else \
  rm -f $(STAMPS)/$(1) && $(MAKE) --no-print-directory $(4) && echo $$sum > $(STAMPS)/$(1); \
fi
endef

SYNTH_INPUTS := $(sort $(wildcard $(RTL_DIR)/*.sv)) $(SYNTHESIS_SCRIPT) tools/tools.mk $(FUNCTIONAL_SDC)
FLOORPLAN_INPUTS := $(STAMPS)/synth flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG)) flow/outline.tcl flow/floorplan.tcl \
  flow/scan_swap.tcl flow/pdn.tcl flow/tracks.tcl flow/fastroute.tcl $(LAYOUT_SETTINGS) $(FLOORPLAN_HOOKS)
PLACE_INPUTS := $(STAMPS)/floorplan flow/scan_stitch.tcl flow/pre_resize.tcl flow/capture_flops.tcl \
  flow/control_trees.tcl flow/place_repair.tcl
CTS_INPUTS := $(STAMPS)/place flow/pre_cts.tcl flow/post_cts.tcl
GLOBAL_ROUTE_INPUTS := $(STAMPS)/cts
ROUTE_INPUTS := $(STAMPS)/global-route
ECO_INPUTS := $(STAMPS)/route flow/eco.tcl flow/extract.tcl flow/write_def.tcl
FINAL_INPUTS := $(STAMPS)/eco
FINAL_DIR := $(WORK)/final

.PHONY: synth floorplan place cts global-route route eco final gds signoff signoff-release check-floorplan clean
.PHONY: run-synth run-floorplan run-place run-cts run-global-route run-route run-eco run-final

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(NETLIST),run-synth)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,run-floorplan)

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(RESULTS)/placed.def,run-place)

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,run-cts)

global-route: cts
	$(call stage,global-route,$(GLOBAL_ROUTE_INPUTS),$(RESULTS)/5_1_grt.odb,run-global-route)

route: global-route
	$(call stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_route.odb,run-route)

eco: route
	$(call stage,eco,$(ECO_INPUTS),$(RESULTS)/6_1_fill.odb,run-eco)

final: eco
	$(call stage,final,$(FINAL_INPUTS),$(FINAL_DIR)/$(TOP).gds,run-final)

gds: final

# The sign-off command, then the project's own checks on the same layout,
# for release 1.1's layout, then for the ECO's and for the eight-slot
# derivative's (derivative/gilia_ras8.mk).
# Every check runs, and the target fails if any of them failed. Their logs
# stay in $(WORK)/checks. SIGNOFF_ARGS=--record renews runs/signoff.csv.
OWN_CHECKS := check-floorplan check-route check-gating check-hold-buffers check-clock-tree \
  check-power check-xcheck check-scan check-taps
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory signoff-release || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	$(MAKE) --no-print-directory signoff-ras8 || status=1; \
	exit $$status

signoff-release: final
	@mkdir -p $(WORK)/checks; status=0; \
	signoff run signoff/gilia_ras.toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(WORK)/checks/$$check.log 2>&1 \
	    && echo "PASS $$check" || { echo "FAIL $$check, see $(WORK)/checks/$$check.log"; status=1; }; \
	done; \
	exit $$status

# Power and static drop of MBIST and scan shift: the sign-off's own power
# and ir checks, with the test mode's run as their workload (run modes-01).
# Each variant names itself gilia_ras-mbist or gilia_ras-shift and keeps
# its reports in its own folder.
MODES_DIR ?= $(WORK)/modes
.PHONY: power-mbist power-shift
power-mbist: final
	signoff run signoff/gilia_ras.toml -j $(THREADS) --only power,ir --out $(MODES_DIR)/signoff-mbist \
	  -D variant=-mbist -D workload=test=mbist -D window=mbist

power-shift: final
	signoff run signoff/gilia_ras.toml -j $(THREADS) --only power,ir --out $(MODES_DIR)/signoff-shift \
	  -D variant=-shift -D power_mode=shift -D workload=+test=shift -D window=shift

# floorplan and scan targets of the placed design
PLACED_DEF ?= $(RESULTS)/placed.def
FLOORPLAN_CONFIG ?= flow/config.mk
CLOCK_ENTRY ?=
FLOORPLAN_OUTLINE ?= $(WORK)/outline.mk
check-floorplan: place
	PLACED_DEF=$(PLACED_DEF) FLOW_CONFIG=$(FLOORPLAN_CONFIG) OUTLINE_FILE=$(FLOORPLAN_OUTLINE) CLOCK_ENTRY=$(CLOCK_ENTRY) \
	  $(LAYOUT_EXE) -exit scripts/check_floorplan.tcl

run-synth:
	mkdir -p $(SYNTH_DIR)
	TEST_PINS_FREE=1 $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(RTL_DIR) $(SYNTH_DIR) $(TOP) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-046' $(SYNTH_DIR)/synth.log

run-floorplan:
	rm -rf $(RESULTS) $(WORK)/logs $(WORK)/reports $(WORK)/objects
	mkdir -p $(RESULTS)
	CORE_UTILIZATION=62 CORE_ASPECT_RATIO=0.6667 OUTLINE_FILE=$(WORK)/outline.mk \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=outline
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNCTIONAL_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

run-place:
	$(ORFS) do-place

run-cts:
	$(ORFS) do-cts

run-global-route:
	$(ORFS) do-5_1_grt

run-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Parasitics as the sign-off reads them come from the open OpenROAD's
# extraction of a DEF: $(1) database, $(2) DEF, $(3) folder of the SPEF files.
# The flow's run target pipes the log through tee, which hides the tool's
# exit code, so each step is judged by the file that it writes.
EXTRACTOR := $(shell command -v openroad)
define extract
rm -rf $(3) && mkdir -p $(3)
$(if $(1),rm -f $(2) && DEF_SOURCE=$(1) DEF_TARGET=$(2) \
  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def && test -s $(2))
EXTRACT_DEF=$(2) EXTRACT_DIR=$(3) $(ORFS) run OPENROAD_EXE=$(EXTRACTOR) \
  RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=extract
test -s $(3)/slow.spef && test -s $(3)/fast.spef
endef

# The ECO's database takes the place of the density fill step's.
ECO_DIR := $(WORK)/eco
run-eco:
	$(call extract,$(RESULTS)/5_route.odb,$(ECO_DIR)/5_route.def,$(ECO_DIR))
	rm -f $(RESULTS)/6_1_fill.odb
	EXTRACT_DIR=$(ECO_DIR) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc

# sign-off reads the DEF and the GDS from the final folder
run-final:
	$(ORFS) do-6_final.sdc do-6_report do-gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	$(call extract,,$(FINAL_DIR)/$(TOP).def,$(FINAL_DIR)/parasitics)

# Views for chip integration, from the final layout of the release, which
# is ECO 1's since release 1.2. HANDOFF_TOP and HANDOFF_WORK give another
# build's views, such as the derivative's (derivative/gilia_ras8.mk). Each
# corner's Liberty model is written in a session of its own, with that
# corner's SPEF only.
HANDOFF_TOP ?= gilia_ras
HANDOFF_WORK ?= $(ECO1_WORK)
HANDOFF_STAMP := $(HANDOFF_WORK)/stamps/final
HANDOFF_RESULTS := $(HANDOFF_WORK)/results/ihp-sg13g2/$(HANDOFF_TOP)/base
HANDOFF_FINAL := $(HANDOFF_WORK)/final
HANDOFF_DIR ?= $(HANDOFF_WORK)/handoff
HANDOFF_NAME := $(HANDOFF_DIR)/$(HANDOFF_TOP)
# The ECO keeps release 1.1's scan chains, so their record is release 1.1's.
HANDOFF_SCAN_RECORD ?= $(RESULTS)/scan_chains.txt
FINAL_LAYOUT := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LIBERTY_slow := $(CHECK_SLOW_LIBERTY)
HANDOFF_LIBERTY_typ := $(CHECK_TYPICAL_LIBERTY)
HANDOFF_LIBERTY_fast := $(CHECK_FAST_LIBERTY)
HANDOFF_SPEF_slow := slow
HANDOFF_SPEF_typ := nominal
HANDOFF_SPEF_fast := fast
SHIFT_SDC := constraints/shift.sdc
HANDOFF_SHIFT_CORNERS := slow fast
HANDOFF_SHIFT_MODELS := $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_NAME)_shift_$(corner).lib)
HANDOFF_SCAN := $(HANDOFF_NAME)_scan.def
HANDOFF_VIEWS := $(addprefix $(HANDOFF_NAME),.gds .def .v .lef) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib $(HANDOFF_NAME)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_NAME)_$(mode).sdc) \
  $(HANDOFF_SHIFT_MODELS) $(HANDOFF_SCAN)
HANDOFF_ARRIVALS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/logs/arrivals_$(corner).log)

.PHONY: handoff handoff-views check-handoff check-views
handoff: eco1
	@$(MAKE) --no-print-directory handoff-views

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_ARRIVALS)

$(HANDOFF_NAME).gds: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_DIR) && cp $(HANDOFF_FINAL)/$(HANDOFF_TOP).gds $@

$(HANDOFF_NAME).def: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_DIR) && cp $(HANDOFF_FINAL)/$(HANDOFF_TOP).def $@

$(HANDOFF_NAME).v: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_DIR) && cp $(HANDOFF_RESULTS)/6_final.v $@

$(HANDOFF_NAME)_%.spef: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF_DIR) && cp $(HANDOFF_FINAL)/parasitics/$(HANDOFF_SPEF_$*).spef $@

$(HANDOFF_NAME).lef: $(HANDOFF_STAMP) flow/handoff_abstract.tcl
	mkdir -p $(HANDOFF_DIR)/logs && rm -f $@
	LAYOUT=$(FINAL_LAYOUT) ABSTRACT=$@ $(LAYOUT_EXE) -threads $(THREADS) -exit flow/handoff_abstract.tcl \
	  > $(HANDOFF_DIR)/logs/abstract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/abstract.log; exit 1; }
	test -s $@

# The model times the functional mode as the layout flow does, with
# scan_en free, so that the scan ports keep their arcs.
$(HANDOFF_NAME)_%.lib: $(HANDOFF_STAMP) flow/handoff_timing.tcl $(FUNCTIONAL_SDC)
	mkdir -p $(HANDOFF_DIR)/logs && rm -f $@
	LIBERTY="$(HANDOFF_LIBERTY_$*)" LAYOUT=$(FINAL_LAYOUT) SDC=$(FUNCTIONAL_SDC) TEST_PINS_FREE=1 \
	  SPEF=$(HANDOFF_FINAL)/parasitics/$(HANDOFF_SPEF_$*).spef MODEL=$@ DESIGN_NAME=$(HANDOFF_TOP) \
	  $(LAYOUT_EXE) -threads $(THREADS) -exit flow/handoff_timing.tcl \
	  > $(HANDOFF_DIR)/logs/timing_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/timing_$*.log; exit 1; }
	test -s $@
	grep '^handoff ' $(HANDOFF_DIR)/logs/timing_$*.log

# Scan shift as the tester runs it: the shift constraints alone, so
# test_mode is held at 1 and scan_en keeps its input delay.
$(HANDOFF_SHIFT_MODELS): $(HANDOFF_NAME)_shift_%.lib: $(HANDOFF_STAMP) flow/handoff_timing.tcl $(SHIFT_SDC)
	mkdir -p $(HANDOFF_DIR)/logs && rm -f $@
	LIBERTY="$(HANDOFF_LIBERTY_$*)" LAYOUT=$(FINAL_LAYOUT) SDC=$(SHIFT_SDC) \
	  SPEF=$(HANDOFF_FINAL)/parasitics/$(HANDOFF_SPEF_$*).spef MODEL=$@ DESIGN_NAME=$(HANDOFF_TOP) \
	  $(LAYOUT_EXE) -threads $(THREADS) -exit flow/handoff_timing.tcl \
	  > $(HANDOFF_DIR)/logs/timing_shift_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/timing_shift_$*.log; exit 1; }
	test -s $@
	grep '^handoff ' $(HANDOFF_DIR)/logs/timing_shift_$*.log

# Register clock arrivals for the integration notes, timed as the sign-off
# times the block: its timer, the final DEF and the constraints with their
# driving cells, which the models leave out.
SIGNOFF_TIMER := $(shell command -v openroad)
$(HANDOFF_ARRIVALS): $(HANDOFF_DIR)/logs/arrivals_%.log: $(HANDOFF_STAMP) flow/handoff_arrivals.tcl $(FUNCTIONAL_SDC)
	mkdir -p $(HANDOFF_DIR)/logs && rm -f $@
	LIBERTY="$(HANDOFF_LIBERTY_$*)" LAYOUT=$(HANDOFF_FINAL)/$(HANDOFF_TOP).def SDC=$(FUNCTIONAL_SDC) CORNER=$* \
	  SPEF=$(HANDOFF_FINAL)/parasitics/$(HANDOFF_SPEF_$*).spef \
	  $(SIGNOFF_TIMER) -no_splash -no_init -threads $(THREADS) -exit flow/handoff_arrivals.tcl \
	  > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	grep '^arrivals ' $@.part && mv $@.part $@

# Chains traced on the final netlist, and written only if they match the
# flow's record and cover every scan flop.
$(HANDOFF_SCAN): $(HANDOFF_STAMP) scripts/scan_chains.py scripts/netlist.py
	mkdir -p $(HANDOFF_DIR)/logs && rm -f $@
	python3 scripts/scan_chains.py $(HANDOFF_RESULTS)/6_final.v --chains 16 --report $(HANDOFF_SCAN_RECORD) \
	  $(addprefix --liberty ,$(CHECK_TYPICAL_LIBERTY)) --def $@ \
	  > $(HANDOFF_DIR)/logs/scan.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/scan.log; exit 1; }
	test -s $@

$(HANDOFF_NAME)_%.sdc: $(HANDOFF_STAMP) flow/handoff_sdc.tcl constraints/%.sdc
	mkdir -p $(HANDOFF_DIR)/logs && rm -f $@
	SLOW_LIBERTY="$(CHECK_SLOW_LIBERTY)" FAST_LIBERTY="$(CHECK_FAST_LIBERTY)" LAYOUT=$(FINAL_LAYOUT) \
	  SLOW_SPEF=$(HANDOFF_FINAL)/parasitics/slow.spef FAST_SPEF=$(HANDOFF_FINAL)/parasitics/fast.spef \
	  SDC=constraints/$*.sdc CONSTRAINTS=$@ $(LAYOUT_EXE) -threads $(THREADS) -exit flow/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/logs/constraints_$*.log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/constraints_$*.log; exit 1; }
	test -s $@

# ports, clocks and contents of the views against the netlist
check-handoff:
	python3 scripts/check_handoff.py --top $(HANDOFF_TOP) --clock clk --clock pclk \
	  --netlist $(HANDOFF_NAME).v --def $(HANDOFF_NAME).def \
	  --lef $(HANDOFF_NAME).lef --gds $(HANDOFF_NAME).gds \
	  $(foreach corner,$(HANDOFF_CORNERS),--liberty $(HANDOFF_NAME)_$(corner).lib) \
	  $(foreach corner,$(HANDOFF_CORNERS),--spef $(HANDOFF_NAME)_$(corner).spef) \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(HANDOFF_NAME)_$(mode).sdc) \
	  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),--shift-liberty $(HANDOFF_NAME)_shift_$(corner).lib) \
	  --scan $(HANDOFF_SCAN) $(addprefix --cell-liberty ,$(CHECK_TYPICAL_LIBERTY))

# Arcs of every Liberty model against flat timing of the final layout at
# the model's corner and mode; VIEWS picks some, such as VIEWS=func-slow.
VIEWS_HANDOFF ?= $(HANDOFF_DIR)
VIEWS_LAYOUT ?= $(HANDOFF_FINAL)/$(HANDOFF_TOP).def
VIEWS_PARASITICS ?= $(HANDOFF_FINAL)/parasitics
VIEWS_WORK ?= $(CHECKS_DIR)/views
VIEWS ?=
VIEWS_JOBS ?= 1
check-views:
	python3 scripts/check_views.py --top $(HANDOFF_TOP) --handoff $(VIEWS_HANDOFF) --layout $(VIEWS_LAYOUT) \
	  --parasitics $(VIEWS_PARASITICS) --sdc-func $(FUNCTIONAL_SDC) --sdc-shift $(SHIFT_SDC) \
	  --liberty-slow "$(CHECK_SLOW_LIBERTY)" --liberty-typ "$(CHECK_TYPICAL_LIBERTY)" \
	  --liberty-fast "$(CHECK_FAST_LIBERTY)" --work $(VIEWS_WORK) \
	  --timer $(SIGNOFF_TIMER) --threads $(THREADS) --jobs $(VIEWS_JOBS) $(addprefix --view ,$(VIEWS))

clean:
	rm -rf $(WORK)

# equivalence of the last netlist of the flow against the RTL
EQUIVALENCE_NETLIST ?= $(NETLIST)
EQUIVALENCE_WORK ?= $(WORK)/equivalence

.PHONY: equivalence bench check-route ci ci-release
# A run that ends without a proof fails, unless signoff/pending lists it.
equivalence: synth
	@status=0; $(EQUIVALENCE_SCRIPT) $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/stages $(EQUIVALENCE_WORK) || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  if grep -qE '^equivalence_rtl[[:space:]]' signoff/pending 2>/dev/null; then \
	    echo "OPEN equivalence_rtl: no proof (exit $$status), listed in signoff/pending"; \
	  else \
	    echo "FAIL equivalence_rtl: no proof (exit $$status)"; exit 1; \
	  fi; \
	fi

# function checks of the sign-off: the bench on the RTL, its coverage and its mutants
bench:
	rm -rf $(WORK)/signoff-function
	signoff run signoff/gilia_ras.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(WORK)/signoff-function

# the routed layout: placement, supplies, routing, constraints and slack
ROUTE_LAYOUT ?= $(RESULTS)/6_final.odb
ROUTE_SPEF_SLOW ?= $(FINAL_DIR)/parasitics/slow.spef
ROUTE_SPEF_FAST ?= $(FINAL_DIR)/parasitics/fast.spef
ROUTE_DRC_REPORT ?= $(REPORTS)/5_route_drc.rpt
ROUTE_SDC ?= $(FUNCTIONAL_SDC)
check-route: final
	LAYOUT=$(ROUTE_LAYOUT) SPEF_SLOW=$(ROUTE_SPEF_SLOW) SPEF_FAST=$(ROUTE_SPEF_FAST) \
	  DRC_REPORT=$(ROUTE_DRC_REPORT) SDC=$(ROUTE_SDC) \
	  $(LAYOUT_EXE) -threads 4 -exit scripts/route_gate.tcl

# The test command of CI: release 1.1 and its ECO, and the eight-slot
# derivative, side by side. The derivative's flow takes 8 threads, so the
# releases' take the other 7 of the 15 cores. CI checks the flow at full
# size; the released layouts themselves are rebuilt at 4 threads by make
# final and make eco1. Each side's log is kept in build/ and printed at
# the end.
CI_THREADS ?= 7
ci:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory ci-release THREADS=$(CI_THREADS) > build/ci-release.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory ci-ras8 > build/ci-ras8.log 2>&1 & derivative=$$!; \
	wait $$release || { status=1; echo "FAIL ci-release"; }; \
	wait $$derivative || { status=1; echo "FAIL ci-ras8"; }; \
	for side in release ras8; do echo "== ci-$$side"; tail -40 build/ci-$$side.log; done; \
	exit $$status

ci-release: bench final check-floorplan check-route
	rm -rf $(WORK)/signoff-early
	signoff run signoff/gilia_ras.toml --early $(RESULTS)/placed.def --out $(WORK)/signoff-early
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(RESULTS)/6_final.v
	$(MAKE) --no-print-directory ci-eco1

# ECO 1 in CI: the bench on the patched copy, the ECO stage, the route
# gate on its layout and the proof of its netlist against the patched RTL.
ci-eco1: eco1-source
	rm -rf $(ECO1_WORK)/signoff-function
	signoff run $(ECO1_CONFIG) -j $(THREADS) --only lock,design,bench --out $(ECO1_WORK)/signoff-function
	$(MAKE) --no-print-directory eco1
	$(MAKE) --no-print-directory check-route $(ECO1_CHECK_VARIABLES) \
	  ROUTE_DRC_REPORT=$$(ls -t $(ECO1_REPORTS)/5_4_eco_drc.rpt $(ECO1_REPORTS)/5_4_eco1_drc.rpt 2>/dev/null | head -1)
	$(MAKE) --no-print-directory equivalence-eco1

# The ECO's final netlist against the patched RTL. A run that ends without
# a proof fails, unless signoff/pending lists it.
.PHONY: ci-eco1 equivalence-eco1
equivalence-eco1: eco1
	@status=0; DESIGN_SOURCES=$(ECO1_SOURCE) $(EQUIVALENCE_SCRIPT) $(ECO1_RESULTS)/6_final.v $(ECO1_SYNTH)/stages \
	  $(ECO1_WORK)/equivalence || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  if grep -qE '^equivalence_eco1[[:space:]]' signoff/pending 2>/dev/null; then \
	    echo "OPEN equivalence_eco1: no proof (exit $$status), listed in signoff/pending"; \
	  else \
	    echo "FAIL equivalence_eco1: no proof (exit $$status)"; exit 1; \
	  fi; \
	fi

# congestion of the placement after the clock tree (review R12)
.PHONY: congestion-map
congestion-map: cts
	DEF_SOURCE=$(RESULTS)/4_cts.odb DEF_TARGET=$(WORK)/4_cts.def \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def
	DEF=$(WORK)/4_cts.def PICTURE=$(WORK)/congestion.png FASTROUTE=$(CURDIR)/flow/fastroute.tcl \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/congestion_map.tcl > $(WORK)/congestion.log 2>&1
	grep -E '^Total|GRT-0096|overflow' $(WORK)/congestion.log || { echo "congestion-map: no congestion report in $(WORK)/congestion.log"; exit 1; }
	convert $(WORK)/congestion.png -resize 640x doc/pictures/congestion.png

# picture of the release's final layout (ECO 1's since release 1.2), scaled
# for the README
PICTURE_DEF ?= $(ECO1_WORK)/final/gilia_ras.def
PICTURE_FILE ?= doc/pictures/layout.png
.PHONY: picture
picture:
	mkdir -p $(WORK)
	DEF=$(PICTURE_DEF) PICTURE=$(WORK)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(WORK)/picture.log 2>&1
	convert $(WORK)/layout.png -resize 480x $(PICTURE_FILE)

# ECO 1 after release 1.1: MBIST over two groups of memories. The patch in
# eco/ changes a copy of rtl/ and tb/ in the ECO's build folder, so that the
# release's own sources and layout stay as they are. The copy's design file
# names the patched files.
ECO1_SOURCE := $(ECO1_WORK)/source
ECO1_PATCH := eco/eco1.patch
ECO1_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) design.json $(ECO1_PATCH)

.PHONY: eco1-source run-eco1-source
eco1-source:
	@mkdir -p $(ECO1_STAMPS); \
	sum=$$(sha256sum $(ECO1_SOURCE_INPUTS) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO1_SOURCE)/design.json ] && [ "$$(cat $(ECO1_STAMPS)/source 2>/dev/null)" = "$$sum" ]; then \
	  echo "eco1-source: inputs unchanged, $(ECO1_SOURCE) kept"; \
	else \
	  rm -f $(ECO1_STAMPS)/source && $(MAKE) --no-print-directory run-eco1-source && echo $$sum > $(ECO1_STAMPS)/source; \
	fi

run-eco1-source:
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $(ECO1_PATCH)
	sed -e 's#"rtl/#"$(patsubst $(CURDIR)/%,%,$(ECO1_SOURCE))/rtl/#; s#"tb/#"$(patsubst $(CURDIR)/%,%,$(ECO1_SOURCE))/tb/#' \
	  design.json > $(ECO1_SOURCE)/design.json

# The ECO's stages, each kept until the content of its inputs changes:
# synthesis of the patched copy, the plan of cell edits against release
# 1.1's final netlist, the edits on release 1.1's final database, and then
# the release's own timing ECO and final stages in the ECO's build folder.
# The layout stage reads the plan's edits, so a new check of the plan
# that gives the same edits keeps the layout.
ECO1_SYNTH := $(ECO1_WORK)/synth
ECO1_CONFIG := signoff/gilia_ras_eco1.toml
ECO1_PLAN := $(ECO1_WORK)/plan/edits.tcl
ECO1_SYNTH_INPUTS := $(ECO1_STAMPS)/source $(SYNTHESIS_SCRIPT) tools/tools.mk $(FUNCTIONAL_SDC)
ECO1_PLAN_INPUTS := $(ECO1_STAMPS)/synth $(STAMPS)/final scripts/eco_plan.py scripts/netlist.py $(ECO1_CONFIG)
ECO1_LAYOUT_INPUTS := $(ECO1_PLAN) $(STAMPS)/final flow/eco1.tcl flow/eco1_route.tcl flow/eco1_import.tcl \
  scripts/eco_route_split.py scripts/eco_spots.py flow/config.mk $(LAYOUT_SETTINGS)
ECO1_FINAL_INPUTS := $(ECO1_STAMPS)/layout flow/eco1_timing.tcl flow/eco.tcl flow/extract.tcl flow/write_def.tcl
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO1_WORK) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)

# $(1) stage, $(2) inputs, $(3) file that the stage leaves, $(4) recipe target
define eco1_stage
@mkdir -p $(ECO1_STAMPS); \
sum=$$(sha256sum $(2) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
if [ -f $(3) ] && [ "$$(cat $(ECO1_STAMPS)/$(1) 2>/dev/null)" = "$$sum" ]; then \
  echo "eco1-$(1): inputs unchanged, $(3) kept"; \
else \
  rm -f $(ECO1_STAMPS)/$(1) && $(MAKE) --no-print-directory $(4) && echo $$sum > $(ECO1_STAMPS)/$(1); \
fi
endef

.PHONY: eco1 eco1-synth eco1-plan eco1-layout run-eco1-synth run-eco1-plan run-eco1-layout run-eco1-final run-eco1-timing
eco1-synth: eco1-source
	$(call eco1_stage,synth,$(ECO1_SYNTH_INPUTS),$(ECO1_SYNTH)/gilia_ras.v,run-eco1-synth)

eco1-plan: eco1-synth final
	$(call eco1_stage,plan,$(ECO1_PLAN_INPUTS),$(ECO1_PLAN),run-eco1-plan)

eco1-layout: eco1-plan
	$(call eco1_stage,layout,$(ECO1_LAYOUT_INPUTS),$(ECO1_RESULTS)/5_route.odb,run-eco1-layout)

eco1: eco1-layout
	$(call eco1_stage,final,$(ECO1_FINAL_INPUTS),$(ECO1_WORK)/final/gilia_ras.gds,run-eco1-final)

run-eco1-synth:
	$(MAKE) --no-print-directory run-synth RTL_DIR=$(ECO1_SOURCE)/rtl SYNTH_DIR=$(ECO1_SYNTH)

# The plan's removed cells must be the ones that the frozen table of the
# ECO's configuration lets go.
run-eco1-plan:
	mkdir -p $(dir $(ECO1_PLAN))
	python3 scripts/eco_plan.py --layout-netlist $(RESULTS)/6_final.v --layout-def $(FINAL_DIR)/gilia_ras.def \
	  --new-netlist $(ECO1_SYNTH)/gilia_ras.v \
	  $(addprefix --liberty ,$(CHECK_TYPICAL_LIBERTY)) --inserted-port scan_out --frozen-config $(ECO1_CONFIG) \
	  --plan $(ECO1_PLAN) --report $(dir $(ECO1_PLAN))/report.txt

run-eco1-layout:
	rm -rf $(ECO1_RESULTS) && mkdir -p $(ECO1_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco1_start.sdc
	ECO_PLAN=$(ECO1_PLAN) ECO_SPOTS=$(CURDIR)/scripts/eco_spots.py \
	  $(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1
	python3 scripts/eco_route_split.py hold --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --edited $(ECO1_RESULTS)/5_3_eco1_edit.def --nets $(ECO1_RESULTS)/eco1_nets.txt \
	  --free $(ECO1_RESULTS)/eco1_free_nets.txt --clock-keepout --free-out $(ECO1_RESULTS)/eco1_free_all.txt \
	  --out $(ECO1_RESULTS)/5_3_eco1_held.def
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_route.tcl RUN_LOG_NAME_STEM=5_4_eco1_route
	python3 scripts/eco_route_split.py splice --edited $(ECO1_RESULTS)/5_3_eco1_edit.def \
	  --routed $(ECO1_RESULTS)/5_3_eco1_routed.def --nets $(ECO1_RESULTS)/eco1_nets.txt \
	  --free $(ECO1_RESULTS)/eco1_free_all.txt --out $(ECO1_RESULTS)/5_3_eco1_spliced.def
	$(ECO1_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_import.tcl RUN_LOG_NAME_STEM=5_4_eco1_import
	test -s $(ECO1_RESULTS)/5_route.odb
	cp $(RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc

# The release's timing ECO runs only where the ECO's timing calls for it
# (flow/eco1_timing.tcl).
run-eco1-final:
	rm -f $(ECO1_REPORTS)/5_4_eco_drc.rpt
	$(MAKE) --no-print-directory run-eco1-timing WORK=$(ECO1_WORK)
	if [ ! -s $(ECO1_RESULTS)/6_1_fill.odb ]; then $(MAKE) --no-print-directory run-eco WORK=$(ECO1_WORK); fi
	$(MAKE) --no-print-directory run-final WORK=$(ECO1_WORK)

run-eco1-timing:
	$(call extract,$(RESULTS)/5_route.odb,$(ECO_DIR)/5_route.def,$(ECO_DIR))
	rm -f $(RESULTS)/6_1_fill.odb
	EXTRACT_DIR=$(ECO_DIR) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco1_timing.tcl RUN_LOG_NAME_STEM=5_4_eco1_timing
	if [ -s $(RESULTS)/6_1_fill.odb ]; then cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc; fi

# Sign-off of the ECO's layout: the command on the ECO's configuration and
# the project's own checks, each given the ECO's files. The scan chains
# are release 1.1's, which the ECO leaves as they are.
ECO1_FINAL := $(ECO1_WORK)/final
ECO1_REPORTS := $(ECO1_WORK)/reports/ihp-sg13g2/gilia_ras/base
ECO1_CHECK_VARIABLES := CHECKS_DIR=$(ECO1_WORK)/checks DESIGN_SOURCES=$(ECO1_SOURCE) \
  PLACED_DEF=$(ECO1_FINAL)/gilia_ras.def ROUTE_LAYOUT=$(ECO1_RESULTS)/6_final.odb \
  ROUTE_SPEF_SLOW=$(ECO1_FINAL)/parasitics/slow.spef ROUTE_SPEF_FAST=$(ECO1_FINAL)/parasitics/fast.spef \
  GATING_NETLIST=$(ECO1_RESULTS)/6_final.v HOLD_LAYOUT=$(ECO1_RESULTS)/6_final.odb \
  CLOCK_TREE_LAYOUT=$(ECO1_RESULTS)/6_final.odb FINAL_PARASITICS=$(ECO1_FINAL)/parasitics \
  POWER_NETLIST=$(ECO1_RESULTS)/6_final.v POWER_LAYOUT=$(ECO1_RESULTS)/6_final.odb \
  XCHECK_NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_NETLIST=$(ECO1_RESULTS)/6_final.v \
  SCAN_RECORD=$(RESULTS)/scan_chains.txt TAPS_CONFIG=$(ECO1_CONFIG) TAPS_LAYOUT=$(ECO1_FINAL)/gilia_ras.def

.PHONY: signoff-eco1 eco1-checks power-mbist-eco1 power-shift-eco1
# The ECO was made for the MBIST drop, so its sign-off also runs the
# MBIST and scan shift variants, whose drop must stay within the share.
signoff-eco1: eco1
	@status=0; \
	signoff run $(ECO1_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	$(MAKE) --no-print-directory power-mbist-eco1 || status=1; \
	$(MAKE) --no-print-directory power-shift-eco1 || status=1; \
	exit $$status

# The route gate reads the violations of the ECO's last routing step.
eco1-checks: eco1
	@mkdir -p $(ECO1_WORK)/checks; status=0; \
	drc=$$(ls -t $(ECO1_REPORTS)/5_4_eco_drc.rpt $(ECO1_REPORTS)/5_4_eco1_drc.rpt 2>/dev/null | head -1); \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO1_CHECK_VARIABLES) ROUTE_DRC_REPORT=$$drc \
	    > $(ECO1_WORK)/checks/$$check.log 2>&1 \
	    && echo "PASS $$check (eco1)" || { echo "FAIL $$check (eco1), see $(ECO1_WORK)/checks/$$check.log"; status=1; }; \
	done; \
	exit $$status

power-mbist-eco1: eco1
	signoff run $(ECO1_CONFIG) -j $(THREADS) --only power,ir --out $(ECO1_WORK)/modes/signoff-mbist \
	  -D variant=-mbist -D workload=test=mbist -D window=mbist

power-shift-eco1: eco1
	signoff run $(ECO1_CONFIG) -j $(THREADS) --only power,ir --out $(ECO1_WORK)/modes/signoff-shift \
	  -D variant=-shift -D power_mode=shift -D workload=+test=shift -D window=shift

# The eight-slot derivative gilia_ras8, in a folder of its own
include derivative/gilia_ras8.mk
