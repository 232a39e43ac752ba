# Timing ECO on the routed database
# The routed design is timed on the parasitics of flow/extract.tcl, which
# read as the sign-off's do, and the last setup and hold misses are repaired
# against them. Only new and resized cells move, the nets on their pins are
# routed again, and the fillers go back. The result stands in for the
# density fill step, so the final report and the GDS are made from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set spef_dir $::env(EXTRACT_DIR)
read_spef -corner slow $spef_dir/slow.spef
read_spef -corner fast $spef_dir/fast.spef

# Setup is aimed past zero by the spread seen between these parasitics and
# the sign-off's, and hold by a margin for the SRAM inputs at the fast corner.
set setup_margin 0.05
set hold_margin 0.03

proc ::eco_slacks {} {
  list [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]
}

proc ::eco_report {when} {
  lassign [::eco_slacks] setup slow_hold fast_hold
  utl::info FLW 930 [format "ECO %s: setup %.3f ns (slow), hold %.3f ns (slow), %.3f ns (fast)" \
    $when $setup $slow_hold $fast_hold]
}

::eco_report before
lassign [::eco_slacks] setup slow_hold fast_hold
set block [ord::get_db_block]

# Input port buffers
# Setup repair after the clock tree can hang a load straight on an input
# port, past the port's buffer (the record gate's enable on rec_valid, in
# power-01's layout), and the chip then sees logic at the pin. Such loads
# move behind the port's buffer, and their nets are routed again below.
# Antenna diodes beside the port stay where they are.
set port_nets [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set buffers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_antenna* $master]} continue
    lappend loads $iterm
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend buffers $iterm
    }
  }
  if {[llength $loads] <= 1} continue
  if {[llength $buffers] == 0} {
    utl::error FLW 934 "ECO: input [$bterm getName] drives [llength $loads] loads and no buffer"
  }
  set buffer [[lindex $buffers 0] getInst]
  set buffered [[$buffer findITerm X] getNet]
  foreach iterm $loads {
    if {[$iterm getInst] eq $buffer} continue
    utl::info FLW 935 "ECO: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved from input [$bterm getName] behind [$buffer getName]"
    $iterm disconnect
    $iterm connect $buffered
  }
  dict set port_nets [$net getName] $net
  dict set port_nets [$buffered getName] $buffered
}
if {[dict size $port_nets] != 0} {
  ::eco_report "after the port loads moved"
  lassign [::eco_slacks] setup slow_hold fast_hold
}

# Capacitance
# Drivers that the routed wires take over their cell's capacitance limit,
# which placement's estimate missed (four on one layout of the derivative,
# run ras8-12), are repaired here as well, with a margin for the reroute.
set cap_violations [sta::max_capacitance_violation_count]
set cap_margin 10
if {$cap_violations != 0} {
  utl::info FLW 936 "ECO: $cap_violations drivers over their capacitance limit"
}

if {[dict size $port_nets] == 0 && $cap_violations == 0 && $setup >= $setup_margin
    && min($slow_hold, $fast_hold) >= $hold_margin} {
  utl::info FLW 931 "ECO: timing met with margin, the routed design is kept as it is"
} else {
  remove_fillers
  global_route -start_incremental

  # cells before the repair
  set masters [dict create]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
  }

  if {$cap_violations != 0} {
    repair_design -cap_margin $cap_margin
  }
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin

  # Unchanged cells are locked while the new and resized ones are legalised.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of every net on a new, resized or moved cell
  set touched $port_nets
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 932 "ECO: [dict size $touched] nets to route again"

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  }
  check_antennas

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
