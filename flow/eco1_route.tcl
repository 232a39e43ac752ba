# Functional ECO on release 1.1's routed database: routing of the ECO's nets
# The detailed router moves routed neighbours to make way for new wires,
# whatever their wire type or do-not-touch mark. In this scratch copy of
# the edited design (scripts/eco_route_split.py hold), every routed net but
# the ECO's is a special net of the same shapes, which the routers keep
# clear of and never move, so only the ECO's nets get wires. The design is
# read from DEF and timed as in the edit session.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_3_eco1_held.def
read_sdc $::env(RESULTS_DIR)/eco1_start.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    incr regular
  }
}
utl::info FLW 960 "ECO route: $regular nets to route, [expr {[llength [$block getNets]] - $regular}] special nets held"

global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco1_drc.rpt -verbose 1
set antenna [check_antennas]
utl::info FLW 961 "ECO route: $antenna antenna violations on the routed nets"

write_def $::env(RESULTS_DIR)/5_3_eco1_routed.def
