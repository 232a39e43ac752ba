# Functional ECO on release 1.1's routed database: the routed design
# The edited design with the ECO's wiring spliced in (scripts/
# eco_route_split.py splice) is read from DEF, its cells are joined to the
# supplies by the rules of flow/pdn.tcl, and it is checked and saved for
# the timing ECO stage.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_3_eco1_spliced.def

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 962 "ECO import: $open supply pins left unconnected"
}

check_placement -verbose
set antenna [check_antennas]
utl::info FLW 963 "ECO import: $antenna antenna violations in the design"

write_db $::env(RESULTS_DIR)/5_route.odb
