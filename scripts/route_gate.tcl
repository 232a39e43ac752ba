# CI gate on the routed layout: legal placement, connected supplies, every
# signal net routed, no router violation, no unconstrained endpoint, and
# setup and hold slack at the slow and the fast corner. A failing figure
# passes only when signoff/pending lists its key.
# Inputs (environment): LAYOUT (routed database), SPEF_SLOW and SPEF_FAST
# (flow/extract.tcl), DRC_REPORT, SDC.

foreach name {LAYOUT SPEF_SLOW SPEF_FAST DRC_REPORT SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "ERROR: $name is not set or not readable"
    exit 2
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
  read_liberty -corner slow $sram_libs/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_libs/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(LAYOUT)
# port delays count from the mean arrival at the registers once a tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# pending keys of the project's own checks
set pending {}
if {[file readable signoff/pending]} {
  set in [open signoff/pending]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $in
}

set failures 0
proc judge {key ok text} {
  global pending failures
  if {$ok} {
    puts "PASS $key: $text"
  } elseif {[lsearch -exact $pending $key] >= 0} {
    puts "OPEN $key: $text (listed in signoff/pending)"
  } else {
    puts "FAIL $key: $text"
    incr failures
  }
}

set block [ord::get_db_block]

# placement
set placement_ok [expr {[catch {check_placement} message] == 0}]
judge route_placement $placement_ok "check_placement [expr {$placement_ok ? {clean} : $message}]"

# supplies
foreach net {VDD VSS} {
  # The block has no supply pins: the chip feeds it from above, so every
  # shape of the net must be joined to the rest without a terminal.
  set grid_ok [expr {[catch {check_power_grid -net $net -dont_require_terminals} message] == 0}]
  judge route_grid_$net $grid_ok "check_power_grid $net [expr {$grid_ok ? {clean} : $message}]"
}

# signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
judge route_unrouted [expr {$unrouted == 0}] "$unrouted signal nets without wires"

# router violations, counted from the router's report
set in [open $::env(DRC_REPORT)]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
judge route_drc [expr {$violations == 0}] "$violations router violations"

# constraints
set report [file join [file dirname $::env(LAYOUT)] route_gate_unconstrained.txt]
check_setup -verbose -unconstrained_endpoints > $report
set in [open $report]
set text [string trim [read $in]]
close $in
# Input ports that drive nothing (reserved record bits, unused APB write
# bits) show up here too; they are counted apart, and the sign-off's
# structure check holds them to its list of unread inputs.
set unconstrained 0
set unread_inputs 0
set announced 0
foreach line [split $text \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Warning: There (are|is) (\d+) unconstrained endpoints?\.$} $line -> verb count]} {
    incr announced $count
  } elseif {[llength [get_ports -quiet $line]] == 1 && [get_property [get_ports $line] direction] eq "input"} {
    incr unread_inputs
  } elseif {[regexp {^\S+$} $line]} {
    puts "unconstrained: $line"
    incr unconstrained
  } else {
    puts "ERROR: unparsed line of check_setup: $line"
    exit 2
  }
}
if {$unconstrained + $unread_inputs != $announced} {
  puts "ERROR: check_setup announced $announced endpoints and listed [expr {$unconstrained + $unread_inputs}]"
  exit 2
}
puts "$unread_inputs unread input ports left out of the count"
judge route_unconstrained [expr {$unconstrained == 0}] "$unconstrained unconstrained endpoints"

# slack at both corners
foreach corner {slow fast} {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  judge route_setup_$corner [expr {$setup >= 0}] [format "setup WNS %.3f ns at %s" $setup $corner]
  judge route_hold_$corner [expr {$hold >= 0}] [format "hold WNS %.3f ns at %s" $hold $corner]
}

if {$failures > 0} {
  puts "ROUTE GATE FAIL: $failures figures fail and are not listed"
  exit 1
}
puts "ROUTE GATE PASS"
