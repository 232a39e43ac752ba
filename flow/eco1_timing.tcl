# Functional ECO on release 1.1's routed database: timing of the result
# The routed ECO is timed on the parasitics of flow/extract.tcl, as the
# timing ECO stage times it. Where it has no setup or hold miss at either
# corner, and no input port drives logic past its buffer, the change calls
# for no repair, and the routed design is kept as it is: the stage's
# margins, which would pad and resize for slack that is already there,
# would add cells and reroute nets that the ECO's goals count. Otherwise
# nothing is written, and the release's timing ECO stage (flow/eco.tcl)
# repairs the misses.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]

read_spef -corner slow $::env(EXTRACT_DIR)/slow.spef
read_spef -corner fast $::env(EXTRACT_DIR)/fast.spef

set setup [worst_slack -max -corner slow]
set slow_hold [worst_slack -min -corner slow]
set fast_hold [worst_slack -min -corner fast]
utl::info FLW 970 [format "ECO timing: setup %.3f ns (slow), hold %.3f ns (slow), %.3f ns (fast)" \
  $setup $slow_hold $fast_hold]

# input ports that drive more than their buffer, as the timing ECO stage
# counts them
set block [ord::get_db_block]
set port_loads 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr loads
    }
  }
  if {$loads > 1} {
    incr port_loads
    utl::info FLW 971 "ECO timing: input [$bterm getName] drives $loads loads"
  }
}

if {$setup >= 0 && $slow_hold >= 0 && $fast_hold >= 0 && $port_loads == 0} {
  utl::info FLW 972 "ECO timing: no miss, the routed design is kept as it is"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  utl::info FLW 973 "ECO timing: misses or port loads; the timing ECO stage follows"
}
