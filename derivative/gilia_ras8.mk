# The eight-slot derivative gilia_ras8
#
# The release's function at SLOTS = 8, built from a patched copy of the
# sources in its own folder. The copy is rtl/ and tb/ with the release's
# patches and then derivative/gilia_ras8.patch applied. The derivative's
# stages are the release's stages of this Makefile, run on the copy in
# build/gilia_ras8 with the flow configuration flow/gilia_ras8.mk.

RAS8_WORK ?= $(CURDIR)/build/gilia_ras8
RAS8_TOP := gilia_ras8
RAS8_STAMPS := $(RAS8_WORK)/stamps
RAS8_SOURCE := $(RAS8_WORK)/source
RAS8_PATCH := derivative/gilia_ras8.patch
RAS8_CONFIG := signoff/gilia_ras8.toml
RAS8_FLOW_CONFIG := flow/gilia_ras8.mk
RAS8_RESULTS := $(RAS8_WORK)/results/ihp-sg13g2/$(RAS8_TOP)/base
RAS8_REPORTS := $(RAS8_WORK)/reports/ihp-sg13g2/$(RAS8_TOP)/base
RAS8_FINAL := $(RAS8_WORK)/final
RAS8_SOURCE_INPUTS := $(RELEASE_SOURCE_INPUTS) $(RAS8_PATCH)
# The derivative's layout is built at 8 threads, whatever THREADS gives the
# release's: the placer and router repeat a layout only at one count.
RAS8_THREADS := 8
RAS8_VARIABLES := WORK=$(RAS8_WORK) TOP=$(RAS8_TOP) RTL_DIR=$(RAS8_SOURCE)/rtl FLOW_CONFIG=$(RAS8_FLOW_CONFIG) THREADS=$(RAS8_THREADS) \
  FLOORPLAN_HOOKS=flow/ras8_floorplan.tcl SOURCE_STAGE=ras8-source

.PHONY: ras8-source run-ras8-source
ras8-source:
	@mkdir -p $(RAS8_STAMPS); \
	sum=$$(sha256sum $(RAS8_SOURCE_INPUTS) | cut -d' ' -f1 | sha256sum | cut -d' ' -f1); \
	if [ -f $(RAS8_SOURCE)/design.json ] && [ "$$(cat $(RAS8_STAMPS)/source 2>/dev/null)" = "$$sum" ]; then \
	  echo "ras8-source: inputs unchanged, $(RAS8_SOURCE) kept"; \
	else \
	  rm -f $(RAS8_STAMPS)/source && $(MAKE) --no-print-directory run-ras8-source && echo $$sum > $(RAS8_STAMPS)/source; \
	fi

run-ras8-source:
	rm -rf $(RAS8_SOURCE) && mkdir -p $(RAS8_SOURCE)
	cp -r rtl tb $(RAS8_SOURCE)/
	for patch in $(RELEASE_PATCHES) $(RAS8_PATCH); do \
	  patch -p1 --no-backup-if-mismatch -d $(RAS8_SOURCE) < $$patch || exit 1; \
	done
	sed -e 's#"top": "gilia_ras"#"top": "$(RAS8_TOP)"#; s#"rtl/gilia_ras\.sv"#"rtl/$(RAS8_TOP).sv"#' \
	  -e 's#"rtl/#"$(patsubst $(CURDIR)/%,%,$(RAS8_SOURCE))/rtl/#; s#"tb/#"$(patsubst $(CURDIR)/%,%,$(RAS8_SOURCE))/tb/#' \
	  design.json > $(RAS8_SOURCE)/design.json
	grep -q '"top": "$(RAS8_TOP)"' $(RAS8_SOURCE)/design.json
	grep -q '/rtl/$(RAS8_TOP)\.sv"' $(RAS8_SOURCE)/design.json

# The stages, each kept until the content of its inputs changes
RAS8_STAGES := synth floorplan place cts global-route route eco final
.PHONY: $(addprefix ras8-,$(RAS8_STAGES)) ras8
$(addprefix ras8-,$(RAS8_STAGES)): ras8-%: ras8-source
	$(MAKE) --no-print-directory $* $(RAS8_VARIABLES)

ras8: ras8-final

# Supply taps, as fractions of the core. The east pair of diagonal taps
# stands at 0.85 of the core's width, east of the quarter point, because
# the full-load drop builds up east of it. The west pair stays at the
# quarter point: moved to 0.35 it left the bank column and the south-west
# corner short, and MBIST dropped 2.07% (run ras8-05). The chip's
# TopMetal2 straps keep their three heights.
RAS8_TAP_POINTS := 0.5,0.5 0.25,0.25 0.85,0.25 0.25,0.75 0.85,0.75

# The project's own checks on the derivative's layout, each given the
# derivative's files. The floorplan check reads the routing layers from
# release 1.1's configuration, which the derivative's includes unchanged.
RAS8_CHECK_VARIABLES := $(RAS8_VARIABLES) CHECKS_DIR=$(RAS8_WORK)/checks DESIGN_SOURCES=$(RAS8_SOURCE) \
  FLOORPLAN_CONFIG=flow/config.mk CLOCK_ENTRY=between_stacks TAPS_CONFIG=$(RAS8_CONFIG) \
  TAPS_POINTS="$(RAS8_TAP_POINTS)"

# The taps' lines for the sign-off configuration, from the derivative's
# layout
.PHONY: ras8-taps
ras8-taps: ras8-place
	python3 scripts/power_taps.py $(RAS8_RESULTS)/placed.def --points $(RAS8_TAP_POINTS)

.PHONY: signoff-ras8 ras8-checks power-mbist-ras8 power-shift-ras8 ras8-check-floorplan
signoff-ras8: ras8
	@status=0; \
	signoff run $(RAS8_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory ras8-checks || status=1; \
	$(MAKE) --no-print-directory power-mbist-ras8 || status=1; \
	$(MAKE) --no-print-directory power-shift-ras8 || status=1; \
	exit $$status

ras8-checks: ras8
	@mkdir -p $(RAS8_WORK)/checks; status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(RAS8_CHECK_VARIABLES) > $(RAS8_WORK)/checks/$$check.log 2>&1 \
	    && echo "PASS $$check (gilia_ras8)" || { echo "FAIL $$check (gilia_ras8), see $(RAS8_WORK)/checks/$$check.log"; status=1; }; \
	done; \
	exit $$status

ras8-check-floorplan: ras8-place
	$(MAKE) --no-print-directory check-floorplan $(RAS8_CHECK_VARIABLES)

power-mbist-ras8: ras8
	signoff run $(RAS8_CONFIG) -j $(RAS8_THREADS) --only power,ir --out $(RAS8_WORK)/modes/signoff-mbist \
	  -D variant=-mbist -D workload=test=mbist -D window=mbist

power-shift-ras8: ras8
	signoff run $(RAS8_CONFIG) -j $(RAS8_THREADS) --only power,ir --out $(RAS8_WORK)/modes/signoff-shift \
	  -D variant=-shift -D power_mode=shift -D workload=+test=shift -D window=shift

# function checks of the sign-off on the derivative's copy: the bench, its
# coverage and its mutants
.PHONY: ras8-bench
ras8-bench: ras8-source
	rm -rf $(RAS8_WORK)/signoff-function
	signoff run $(RAS8_CONFIG) -j $(RAS8_THREADS) --only lock,design,bench,coverage,mutants --out $(RAS8_WORK)/signoff-function

# The derivative's final netlist against its RTL. A run that ends without
# a proof fails, unless signoff/pending lists it.
.PHONY: equivalence-ras8 ci-ras8
equivalence-ras8: ras8
	@status=0; DESIGN_SOURCES=$(RAS8_SOURCE) $(EQUIVALENCE_SCRIPT) $(RAS8_RESULTS)/6_final.v $(RAS8_WORK)/synth/stages \
	  $(RAS8_WORK)/equivalence || status=$$?; \
	if [ $$status -ne 0 ]; then \
	  if grep -qE '^equivalence_ras8[[:space:]]' signoff/pending 2>/dev/null; then \
	    echo "OPEN equivalence_ras8: no proof (exit $$status), listed in signoff/pending"; \
	  else \
	    echo "FAIL equivalence_ras8: no proof (exit $$status)"; exit 1; \
	  fi; \
	fi

# The derivative in CI: the bench on its copy with coverage and mutants,
# since its RTL is frozen, the full-size flow through routing with the
# route gate, the early sign-off of its placed design, the floorplan check
# and the proof of its final netlist.
ci-ras8: ras8-source
	rm -rf $(RAS8_WORK)/signoff-function $(RAS8_WORK)/signoff-early
	signoff run $(RAS8_CONFIG) -j $(RAS8_THREADS) --only lock,design,bench,coverage,mutants --out $(RAS8_WORK)/signoff-function
	$(MAKE) --no-print-directory ras8
	$(MAKE) --no-print-directory ras8-check-floorplan
	$(MAKE) --no-print-directory check-route $(RAS8_CHECK_VARIABLES)
	signoff run $(RAS8_CONFIG) --early $(RAS8_RESULTS)/placed.def --out $(RAS8_WORK)/signoff-early
	$(MAKE) --no-print-directory equivalence-ras8

# picture of the derivative's final layout
.PHONY: ras8-picture
ras8-picture:
	$(MAKE) --no-print-directory picture WORK=$(RAS8_WORK) PICTURE_DEF=$(RAS8_FINAL)/$(RAS8_TOP).def \
	  PICTURE_FILE=doc/pictures/layout_gilia_ras8.png

# Hand-off views of the derivative, built and checked by the release's
# rules in build/gilia_ras8/handoff. The models and arrivals take THREADS,
# as the release's do, since they lay out nothing.
RAS8_HANDOFF_VARIABLES := HANDOFF_TOP=$(RAS8_TOP) HANDOFF_WORK=$(RAS8_WORK) \
  HANDOFF_SCAN_RECORD=$(RAS8_RESULTS)/scan_chains.txt VIEWS_WORK=$(RAS8_WORK)/checks/views

.PHONY: ras8-handoff check-handoff-ras8 check-views-ras8
ras8-handoff: ras8
	@$(MAKE) --no-print-directory handoff-views $(RAS8_HANDOFF_VARIABLES)

check-handoff-ras8:
	@$(MAKE) --no-print-directory check-handoff $(RAS8_HANDOFF_VARIABLES)

check-views-ras8:
	@$(MAKE) --no-print-directory check-views $(RAS8_HANDOFF_VARIABLES)
