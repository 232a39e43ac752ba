# Scan chains, stitched by location after global placement.
# Chains 0 to 14 hold the clk flops in 15 stripes of equal count from
# west to east, and chain 15 holds the pclk flops. Each chain runs down the
# west half of its stripe and back up the east half, so both of its ends
# lie toward the scan pins on the north edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set band [expr {30 * $dbu}]

proc ::is_scan_flop {inst} {
  string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

proc ::through_buffers {net} {
  # The net's first driver that is not a buffer, with the net that it drives
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $net]
    }
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [list $driver $net]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc ::clock_root {net} {
  # The clock port behind a net, through buffers, inverters and clock gates
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
}

# flops by clock
set domain {}
set flops_of {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![::is_scan_flop $inst]} continue
  set clock [::clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk pclk}} {
    error "scan: [$inst getName] is clocked from '$clock', not from clk or pclk"
  }
  dict set domain [$inst getName] $clock
  dict lappend flops_of $clock $inst
}

# A flop whose data comes from a port, a constant or another clock's flop
# is a synchronizer's first stage, and no chain may end on it.
proc ::first_stage {inst domain} {
  lassign [::through_buffers [[$inst findITerm D] getNet]] driver net
  if {$driver eq "NULL"} {
    return 1
  }
  set source [$driver getInst]
  if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
    return 1
  }
  if {[::is_scan_flop $source]} {
    return [expr {[dict get $domain [$source getName]] ne [dict get $domain [$inst getName]]}]
  }
  return 0
}

proc ::centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::down_and_up {insts band} {
  # West half from the top down, east half from the bottom up, each in
  # rows of one band that alternate in direction.
  set placed [lmap inst $insts { list {*}[::centre $inst] $inst }]
  set placed [lsort -integer -index 0 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {down up} {
    set rows {}
    foreach item $part {
      set row [expr {[lindex $item 1] / $band}]
      dict lappend rows $row $item
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set row_keys [lreverse $row_keys]
    }
    set flip 0
    foreach row $row_keys {
      set items [lsort -integer -index 0 [dict get $rows $row]]
      if {$flip} {
        set items [lreverse $items]
      }
      foreach item $items {
        lappend order [lindex $item 2]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# chains
set chains {}
set core_flops [lsort -integer -index 0 [lmap inst [dict get $flops_of clk] { list [lindex [::centre $inst] 0] $inst }]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [::down_and_up [lmap item [lrange $core_flops $first $last] { lindex $item 1 }] $band]
}
lappend chains [::down_and_up [dict get $flops_of pclk] $band]

# Ends: move the last flop that is no first stage to the end of the chain.
set ended {}
foreach chain $chains {
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && [::first_stage [lindex $chain $index] $domain]} {
    incr index -1
  }
  if {$index < 0} {
    error "scan: a chain holds only synchronizer first stages"
  }
  set tail [lindex $chain $index]
  lappend ended [concat [lreplace $chain $index $index] [list $tail]]
}
set chains $ended

# wiring
proc ::port_net {name} {
  # The net behind an input port, past its port buffer. A scan input that
  # drove nothing got no buffer from the flow, so it gets one here: every
  # port that switches needs a buffer between it and the logic.
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  if {[llength $loads] != 0} {
    error "scan: $name already drives logic without a port buffer"
  }
  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${base}_buffer"]
  set output [odb::dbNet_create $block "${base}_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set box [lindex [$bterm getBPins] 0]
  set pin_box [$box getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

proc ::tie_off_output {name net} {
  # Joins output port NAME to NET in place of the constant that drives it
  set bterm [[ord::get_db_block] findBTerm $name]
  set sink $bterm
  set current [$bterm getNet]
  while {1} {
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set sink [$inst findITerm A]
      set current [$sink getNet]
      continue
    }
    if {![string match sg13g2_tielo $master]} {
      error "scan: $name is driven by $master, not by a constant"
    }
    break
  }
  $sink disconnect
  if {$sink eq $bterm} {
    # The output had no port buffer: the chain's last flop gets one, since
    # every port that switches needs a buffer between it and the logic.
    set block [ord::get_db_block]
    set base [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${base}_buffer"]
    set output [odb::dbNet_create $block "${base}_buffered"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    $bterm connect $output
  } else {
    $sink connect $net
  }
  if {[llength [$current getITerms]] == 1 && [llength [$current getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $current
  }
}

set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set previous [::port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  ::tie_off_output "scan_out\[$index\]" $previous
  puts $record "chain $index [dict get $domain [[lindex $chain 0] getName]] [llength $chain]"
  foreach inst $chain {
    puts $record "  [$inst getName]"
  }
  utl::info FLW 904 "scan: chain $index on [dict get $domain [[lindex $chain 0] getName]], [llength $chain] flops"
  incr index
}
close $record
