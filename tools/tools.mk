# Tools behind each step of the flow

# synthesis
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl

# place and route: OpenROAD-flow-scripts run on laypnr
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT_SETTINGS := tools/layout_settings.tcl
export PRE_FLOORPLAN_TCL := $(CURDIR)/$(LAYOUT_SETTINGS)

# The tree builder spends skew on timing unless -max_skew bounds it. The
# flags stand in for the flow's CTS_CLUSTER_SIZE and CTS_CLUSTER_DIAMETER,
# which CTS_ARGS replaces. Left to itself it keeps to the sg13g2_buf_1
# family (CTS-0934), so the buffers are named, with sg13g2_buf_16 at the root.
export CTS_ARGS := -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
  -root_buf sg13g2_buf_16 -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.30

# The eight-slot derivative's tree, which its flow configuration takes as
# CTS_ARGS: sink clusters up to 150 um and no sg13g2_buf_2. The flow unsets
# a CTS_ARGS that a configuration derives from the one above before each
# stage, so the derivative's flags stand here in full.
export DERIVATIVE_CTS_ARGS := -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
  -root_buf sg13g2_buf_16 -sink_clustering_size 8 -sink_clustering_max_diameter 150 -max_skew 0.30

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
