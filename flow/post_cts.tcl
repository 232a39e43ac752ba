# Timing repair once the clock tree is built.
# The constraints are read again, so that the port budgets count from the
# mean clock arrival at the registers of this tree. Reading them makes the
# clocks ideal again, so they are propagated once more.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early SRAM clocks
# The tree builder takes an SRAM clock pin for one more sink of its unit's
# clock, and its lead over the capture flops came out anywhere from 0 to
# 0.4 ns. A pin too far off the lead wanted moves to the stretch of the same
# clock whose edge comes nearest, directly or through a buffer of its own.
# A tap that slows the other loads of its stretch by more than 20 ps is
# refused: hung directly on a far stretch, the pin's wire slowed the
# registers under it by up to 0.2 ns. The capture gate's own input is no
# choice, because the gate and the buffers under it lead the flops by 0.5 ns
# or more. Arrivals are the latest over the corners, which are the slow
# corner's.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead_wanted 0.25
set lead_tolerance 0.08
set most_fanout 8
set farthest_tap 600.0
set most_slowdown 0.02
set trials 8
set taps 0

# Skew budget
# An early SRAM clock counts in the skew over every sink. Where the flow
# gives a budget (CLOCK_SKEW_BUDGET), no SRAM clock may arrive more than
# that before the latest flop, so a tap that leads further is refused.
set skew_budget ""
if {[info exists ::env(CLOCK_SKEW_BUDGET)] && $::env(CLOCK_SKEW_BUDGET) ne ""} {
  set skew_budget $::env(CLOCK_SKEW_BUDGET)
  set latest_flop 0.0
  foreach register [all_registers -clock clk -clock_pins -edge_triggered] {
    if {![[[[sta::sta_to_db_pin $register] getInst] getMaster] isBlock]} {
      set latest_flop [expr {max($latest_flop, [get_property $register arrival_max_rise])}]
    }
  }
  utl::info FLW 923 [format "latest flop clock %.3f ns, so no SRAM clock before %.3f ns" \
    $latest_flop [expr {$latest_flop - $skew_budget}]]
}

proc ::over_budget {arrival} {
  upvar 1 skew_budget budget latest_flop latest
  expr {$budget ne "" && $latest - $arrival > $budget}
}

proc ::clock_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc ::input_loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc ::mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { ::clock_arrival $pin }]] / [llength $pins]}
}

proc ::domain_nets {net} {
  # The nets that buffers fan NET out to, NET included
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach load [::input_loads [lindex $nets $index]] {
      set inst [$load getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

proc ::tap {pin net cell name} {
  # PIN on NET, or through a new buffer of CELL beside the driver of NET
  if {$cell eq ""} {
    $pin connect $net
    return
  }
  set block [ord::get_db_block]
  set box [[[$net getFirstOutput] getInst] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $pin connect $output
}

proc ::untap {pin name} {
  $pin disconnect
  set block [ord::get_db_block]
  set buffer [$block findInst $name]
  if {$buffer ne "NULL"} {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

proc ::trial {pin net cell name captures watched} {
  # Lead of PIN over CAPTURES, tapped so, and the slowdown at WATCHED
  set before [::clock_arrival $watched]
  ::tap $pin $net $cell $name
  estimate_parasitics -placement
  set lead [expr {[::mean_arrival $captures] - [::clock_arrival $pin]}]
  set slowdown [expr {[::clock_arrival $watched] - $before}]
  ::untap $pin $name
  estimate_parasitics -placement
  list $lead $slowdown
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set pin [$macro findITerm A_CLK]
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend captures [[$load getInst] findITerm CLK]
      }
    }
  }
  if {[llength $captures] == 0} {
    error "post_cts: [$macro getName] has no capture flops to lead"
  }
  set lead [expr {[::mean_arrival $captures] - [::clock_arrival $pin]}]
  if {abs($lead - $lead_wanted) <= $lead_tolerance && ![::over_budget [::clock_arrival $pin]]} {
    utl::info FLW 921 [format "%s: clock %.3f ns ahead of its capture flops, kept" [$macro getName] $lead]
    continue
  }

  # root of the pin's own clock: up through buffers to its gate
  set here [$pin getNet]
  set root $here
  while {[$root getFirstOutput] ne "NULL" &&
         [string match sg13g2_buf_* [[[[$root getFirstOutput] getInst] getMaster] getName]]} {
    set root [[[[$root getFirstOutput] getInst] findITerm A] getNet]
  }
  $pin disconnect
  estimate_parasitics -placement

  # candidates by the arrival at their loads, within reach of the pin
  set capture [::mean_arrival $captures]
  set box [$pin getBBox]
  set candidates {}
  foreach net [::domain_nets $root] {
    set loads [::input_loads $net]
    if {[llength $loads] >= $most_fanout || [$net getFirstOutput] eq "NULL"} continue
    if {[llength $loads] == 0 && $net ne $here} continue
    set source [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {(abs([$source xMin] - [$box xMin]) + abs([$source yMin] - [$box yMin])) / double($dbu)}]
    if {$distance > $farthest_tap} continue
    set arrival [expr {[llength $loads] ? [::clock_arrival [lindex $loads 0]] : $capture - $lead}]
    lappend candidates [list $net [expr {abs($capture - $arrival - $lead_wanted)}]]
  }

  # the nearest few, directly and through a buffer
  set name "sram_clock_tap_[incr taps]"
  set best [list $here "" $lead]
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$trials - 1}]] {
    set net [lindex $candidate 0]
    set loads [::input_loads $net]
    foreach cell {"" sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
      if {[llength $loads] == 0} {
        if {$cell eq ""} continue
        lassign [::trial $pin $net $cell $name $captures [lindex $captures 0]] trial slowdown
        set slowdown 0.0
      } else {
        lassign [::trial $pin $net $cell $name $captures [lindex $loads 0]] trial slowdown
      }
      if {[::over_budget [expr {$capture - $trial}]]} continue
      if {$slowdown <= $most_slowdown && abs($trial - $lead_wanted) < abs([lindex $best 2] - $lead_wanted)} {
        set best [list $net $cell $trial]
      }
    }
  }

  lassign $best net cell moved_lead
  ::tap $pin $net $cell $name
  estimate_parasitics -placement
  if {[::over_budget [::clock_arrival $pin]]} {
    utl::warn FLW 922 [format "%s: clock %.3f ns before the latest flop, over the skew budget of %.3f ns" \
      [$macro getName] [expr {$latest_flop - [::clock_arrival $pin]}] $skew_budget]
  }
  set how [expr {$cell eq "" ? "on [$net getName]" : "through $cell from [$net getName]"}]
  utl::info FLW 921 [format "%s: clock %.3f ns ahead of its capture flops, %.3f ns %s" \
    [$macro getName] $lead $moved_lead $how]
}

# setup first, then hold with the margin that the SRAM inputs need
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
