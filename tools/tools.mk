# Tools behind each step of the flow

# synthesis
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl

# place and route: OpenROAD-flow-scripts run on laypnr
LAYOUT_EXE := $(shell command -v laypnr)

# simulation
SIMULATOR := poppy

# equivalence
EQUIVALENCE := eqcheck

# equivalence of a netlist against the RTL: NETLIST STAGES WORK
EQUIVALENCE_SCRIPT := tools/equivalence.sh

# every tool of the flow is on the path
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTHESIS) $(LAYOUT_EXE) $(SIMULATOR) $(EQUIVALENCE); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
