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
WORK ?= $(CURDIR)/build/gilia_ras
TOP ?= gilia_ras

# The release's sources are a copy of rtl/ and tb/ in its build folder with
# the patches of eco/ applied in turn: the MBIST groups of release 1.2 and
# the crossing repair of release 1.3. rtl/ and tb/ stay as release 1.1 froze
# them. The copy's design file names the patched files, and the checks that
# read the sources take the copy unless told otherwise.
RELEASE_SOURCE := $(CURDIR)/build/gilia_ras/source
RELEASE_PATCHES := eco/eco1.patch eco/eco2.patch
RELEASE_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) design.json $(RELEASE_PATCHES)
RTL_DIR ?= $(RELEASE_SOURCE)/rtl
SOURCE_STAGE ?= source
export DESIGN_SOURCES ?= $(RELEASE_SOURCE)
SYNTH_DIR := $(WORK)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
RESULTS := $(WORK)/results/ihp-sg13g2/$(TOP)/base
REPORTS := $(WORK)/reports/ihp-sg13g2/$(TOP)/base
STAMPS := $(WORK)/stamps
FUNCTIONAL_SDC := constraints/func.sdc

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

.PHONY: source run-source synth synth-stage floorplan place cts global-route route eco final gds signoff signoff-release check-floorplan clean
.PHONY: run-synth run-floorplan run-place run-cts run-global-route run-route run-eco run-final

source:
	@mkdir -p $(STAMPS); \
	sum=$$(sha256sum $(RELEASE_SOURCE_INPUTS) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ -f $(RELEASE_SOURCE)/design.json ] && [ "$$(cat $(STAMPS)/source 2>/dev/null)" = "$$sum" ]; then \
	  echo "source: inputs unchanged, $(RELEASE_SOURCE) kept"; \
	else \
	  rm -f $(STAMPS)/source && $(MAKE) --no-print-directory run-source && echo $$sum > $(STAMPS)/source; \
	fi

run-source:
	rm -rf $(RELEASE_SOURCE) && mkdir -p $(RELEASE_SOURCE)
	cp -r rtl tb $(RELEASE_SOURCE)/
	for patch in $(RELEASE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(RELEASE_SOURCE) < $$patch || exit 1; \
	done
	sed -e 's#"rtl/#"$(patsubst $(CURDIR)/%,%,$(RELEASE_SOURCE))/rtl/#; s#"tb/#"$(patsubst $(CURDIR)/%,%,$(RELEASE_SOURCE))/tb/#' \
	  design.json > $(RELEASE_SOURCE)/design.json

# Synthesis reads the list of source files when it starts, so it runs in a
# make of its own once the sources are written.
synth: $(SOURCE_STAGE)
	@$(MAKE) --no-print-directory synth-stage

synth-stage:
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

# The sign-off command, then the project's own checks on the same layout
# and the MBIST and scan shift variants, for the release's layout and then
# for the eight-slot derivative's (derivative/gilia_ras8.mk).
# Every check runs, and the target fails if any of them failed. Their logs
# stay in $(WORK)/checks. SIGNOFF_ARGS=--record renews runs/signoff.csv.
OWN_CHECKS := check-floorplan check-route check-gating check-hold-buffers check-clock-tree \
  check-power check-xcheck check-scan check-taps
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory signoff-release || status=1; \
	$(MAKE) --no-print-directory signoff-ras8 || status=1; \
	exit $$status

signoff-release: final
	@mkdir -p $(WORK)/checks; status=0; \
	signoff run signoff/gilia_ras.toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(WORK)/checks/$$check.log 2>&1 \
	    && echo "PASS $$check" || { echo "FAIL $$check, see $(WORK)/checks/$$check.log"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory power-mbist || status=1; \
	$(MAKE) --no-print-directory power-shift || status=1; \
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

# Views for chip integration, from the final layout of the release.
# HANDOFF_TOP and HANDOFF_WORK give another build's views, such as the
# derivative's (derivative/gilia_ras8.mk). Each corner's Liberty model is
# written in a session of its own, with that corner's SPEF only.
HANDOFF_TOP ?= gilia_ras
HANDOFF_WORK ?= $(WORK)
HANDOFF_STAMP := $(HANDOFF_WORK)/stamps/final
HANDOFF_RESULTS := $(HANDOFF_WORK)/results/ihp-sg13g2/$(HANDOFF_TOP)/base
HANDOFF_FINAL := $(HANDOFF_WORK)/final
HANDOFF_DIR ?= $(HANDOFF_WORK)/handoff
HANDOFF_NAME := $(HANDOFF_DIR)/$(HANDOFF_TOP)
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
handoff: final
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
bench: source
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

# The test command of CI: the release and the eight-slot derivative, side
# by side. The derivative's flow takes 8 threads, so the release's takes
# the other 7 of the 15 cores. CI checks the flow at full size; the
# released layout itself is rebuilt at 4 threads by make final. Each side's
# log is kept in build/ and printed at the end.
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

# congestion of the placement after the clock tree (review R12)
.PHONY: congestion-map
congestion-map: cts
	DEF_SOURCE=$(RESULTS)/4_cts.odb DEF_TARGET=$(WORK)/4_cts.def \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=write_def
	DEF=$(WORK)/4_cts.def PICTURE=$(WORK)/congestion.png FASTROUTE=$(CURDIR)/flow/fastroute.tcl \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/congestion_map.tcl > $(WORK)/congestion.log 2>&1
	grep -E '^Total|GRT-0096|overflow' $(WORK)/congestion.log || { echo "congestion-map: no congestion report in $(WORK)/congestion.log"; exit 1; }
	convert $(WORK)/congestion.png -resize 640x doc/pictures/congestion.png

# picture of the release's final layout, scaled for the README
PICTURE_DEF ?= $(FINAL_DIR)/$(TOP).def
PICTURE_FILE ?= doc/pictures/layout.png
.PHONY: picture
picture:
	mkdir -p $(WORK)
	DEF=$(PICTURE_DEF) PICTURE=$(WORK)/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/layout_picture.tcl > $(WORK)/picture.log 2>&1
	convert $(WORK)/layout.png -resize 480x $(PICTURE_FILE)

# The eight-slot derivative gilia_ras8, in a folder of its own
include derivative/gilia_ras8.mk
