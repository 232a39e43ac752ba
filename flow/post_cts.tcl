# Timing repair once the clock tree is built.
# The constraints are read again, so that the port budgets count from the
# mean clock arrival at the registers of this tree. Reading them makes the
# clocks ideal again, so they are propagated once more.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early SRAM clocks
# Every SRAM clock pin must see the edge about 0.25 ns before its capture
# flops. Where the tree gives it less than 0.15 ns, the pin moves up to the
# input of the buffer that drives it.
set block [ord::get_db_block]
proc ::clock_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}
set lead_least 0.15
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend captures [[$load getInst] findITerm CLK]
      }
    }
  }
  if {[llength $captures] == 0} continue
  set clock_pin [$macro findITerm A_CLK]
  set capture [expr {[tcl::mathop::+ {*}[lmap pin $captures { ::clock_arrival $pin }]] / [llength $captures]}]
  set lead [expr {$capture - [::clock_arrival $clock_pin]}]
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  if {$lead < $lead_least && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    estimate_parasitics -placement
    set moved_lead [expr {$capture - [::clock_arrival $clock_pin]}]
    utl::info FLW 921 [format "%s: clock %.3f ns ahead of its capture flops, %.3f ns from one level up" \
      [$macro getName] $lead $moved_lead]
  } else {
    utl::info FLW 921 [format "%s: clock %.3f ns ahead of its capture flops" [$macro getName] $lead]
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_clock_skew
