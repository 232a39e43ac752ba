# Holds the placed design and the flow's settings to the floorplan and
# scan targets of the specification.
# Run by make check-floorplan, which passes PLACED_DEF, FLOW_CONFIG and OUTLINE_FILE.

foreach name {PLACED_DEF FLOW_CONFIG OUTLINE_FILE} {
  if {![info exists ::env($name)]} {
    puts "check_floorplan: $name is not set"
    exit 2
  }
}
set placed_def $::env(PLACED_DEF)
set flow_config $::env(FLOW_CONFIG)
set outline $::env(OUTLINE_FILE)
foreach file [list $placed_def $flow_config $outline] {
  if {![file readable $file]} {
    puts "check_floorplan: cannot read '$file'"
    exit 2
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x64 256x48 256x32} {
  read_lef $sram_views/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $placed_def

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc ::verdict {ok name detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

# targets
set start_utilization 62.0
set utilization_growth 6.0
set aspect 1.5
set halo 20.0
set chain_count 16
set core_chains 15
set balance_pct 5.0

# outline
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
::verdict [expr {abs($width / $height - $aspect) <= 0.01 * $aspect}] outline \
  [format "core %.1f x %.1f um, width over height %.3f" $width $height [expr {$width / $height}]]

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {$width * $height}]
set outline_text [read [open $outline]]
if {![regexp {cells ([\d.]+) um2 with scan flops, macros ([\d.]+) um2} $outline_text -> start_cells start_macros]} {
  puts "check_floorplan: no synthesized area in $outline"
  exit 2
}
set start [expr {100 * ($start_cells + $start_macros) / $core_area}]
set placed [expr {100 * ($cell_area + $macro_area) / $core_area}]
::verdict [expr {abs($start - $start_utilization) <= 0.5}] start_utilization \
  [format "%.1f%% of the core from the synthesized cells with scan flops and the macros, against %.0f%%" $start $start_utilization]
::verdict [expr {$placed >= $start - 0.5 && $placed <= $start_utilization + $utilization_growth}] placed_utilization \
  [format "%.1f%% after placement, against at most %.0f%%" $placed [expr {$start_utilization + $utilization_growth}]]

# macros: inside the core, no quarter turn, and a clear halo toward logic
set turned {}
set outside {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
set stacks [llength [lsearch -all -glob [lmap inst $macros { $inst getName }] {g_slot*}]]
::verdict [expr {[llength $macros] == 10 + $stacks && $stacks >= 5 && [llength $turned] == 0}] macro_orientation \
  "[llength $macros] macros for $stacks slots, turned by 90 degrees: [expr {[llength $turned] ? [join $turned {, }] : {none}}]"
::verdict [expr {[llength $outside] == 0}] macro_inside "outside the core: [expr {[llength $outside] ? [join $outside {, }] : {none}}]"

set margin [expr {round($halo * $dbu)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $margin && [$box xMin] < [$keepout xMax] + $margin &&
        [$box yMax] > [$keepout yMin] - $margin && [$box yMin] < [$keepout yMax] + $margin} {
      lappend intruders "[$inst getName] near [$macro getName]"
      break
    }
  }
}
::verdict [expr {[llength $intruders] == 0}] macro_halo \
  "[llength $intruders] cells within $halo um of a macro[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

# pins by edge
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge none
  }
  switch -glob $name {
    rec_* { set wanted west }
    res_* { set wanted east }
    default { set wanted north }
  }
  if {$edge ne $wanted} {
    lappend misplaced "$name on $edge"
  }
}
::verdict [expr {[llength $misplaced] == 0}] pin_sides \
  "[llength [$block getBTerms]] pins, off their edge: [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : {none}}]"

# clock entry
# clk and rst_n enter the north edge where no macro's keep-out lies under
# them. With CLOCK_ENTRY=between_stacks they must also lie between the
# keep-outs of the two westmost stacks against the north edge.
set north_macros {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box yMax] >= [$core yMax] - $margin} {
    lappend north_macros [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}] [$macro getName]]
  }
}
set north_macros [lsort -integer -index 0 $north_macros]
set entry_faults {}
set entry_where {}
foreach name {clk rst_n} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend entry_faults "no $name pin"
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend entry_where [format "%s at x = %.2f" $name [expr {$x / $dbu}]]
  foreach item $north_macros {
    lassign $item low high macro
    if {$x > $low && $x < $high} {
      lappend entry_faults "$name over the keep-out of $macro"
    }
  }
  if {[info exists ::env(CLOCK_ENTRY)] && $::env(CLOCK_ENTRY) eq "between_stacks"} {
    set stacks_north [lsearch -all -inline -glob -index 2 $north_macros {g_slot*}]
    if {[llength $stacks_north] < 2 || $x < [lindex $stacks_north 0 1] || $x > [lindex $stacks_north 1 0]} {
      lappend entry_faults "$name not between the keep-outs of the first two north stacks"
    }
  }
}
::verdict [expr {[llength $entry_faults] == 0}] clock_entry \
  "[join $entry_where {, }][expr {[llength $entry_faults] ? ": [join $entry_faults {, }]" : ", clear of every keep-out"}]"

# routing layers
set config_text [read [open $flow_config]]
set layers {}
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[regexp "export $key = (\\S+)" $config_text -> layer]} {
    dict set layers $key $layer
  }
}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
::verdict [expr {[dict size $layers] == 2 && [dict get $layers MIN_ROUTING_LAYER] in $allowed &&
  [dict get $layers MAX_ROUTING_LAYER] eq "Metal5"}] routing_layers "flow settings $layers, signals on Metal1 to Metal5"
# Signal wires of a routed DEF are read from its NETS section, where each
# routed segment names its layer.
set high_wires 0
set def_file [open $::env(PLACED_DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
      if {$layer ni $allowed} {
        incr high_wires
      }
    }
  }
}
close $def_file
::verdict [expr {$high_wires == 0}] signal_layers "$high_wires signal wire shapes above Metal5"

# scan chains
proc ::is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc ::clock_root {net} {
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
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      default { return "" }
    }
  }
}

proc ::scan_successors {net {inverted 0}} {
  # Scan inputs and ports that a net reaches through buffers and inverters,
  # each with the number of inversions on the way
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[::is_scan_flop $inst] && $pin eq "SCD"} {
      lappend found [list $inst $inverted]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend found {*}[::scan_successors [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend found {*}[::scan_successors [[$inst findITerm Y] getNet] [expr {$inverted + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list [$bterm getName] $inverted]
    }
  }
  return $found
}

proc ::first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  while {1} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {[::is_scan_flop $source]} {
      return [expr {[::clock_root [[$source findITerm CLK] getNet]] ne [::clock_root [[$inst findITerm CLK] getNet]]}]
    }
    return 0
  }
}

set scan_flops 0
foreach inst $cells {
  if {[::is_scan_flop $inst]} {
    incr scan_flops
  }
}
set plain_flops [llength [lmap inst $cells { expr {[string match sg13g2_dfrbp* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
::verdict [expr {$plain_flops == 0}] scan_flops "$scan_flops scan flops, $plain_flops flops without scan"

set lengths {}
set problems {}
set seen 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend problems "no scan_in\[$chain\]"
    continue
  }
  set next [::scan_successors [$bterm getNet]]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    if {[llength $next] != 1} {
      lappend problems "chain $chain forks or breaks after $length flops ([llength $next] successors)"
      break
    }
    lassign [lindex $next 0] item inverted
    if {$inverted % 2} {
      lappend problems "chain $chain inverts before [expr {[string match scan_out* $item] ? $item : [$item getName]}]"
    }
    if {[string match scan_out* $item]} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends at $item"
      }
      break
    }
    incr length
    if {$length > $scan_flops} {
      lappend problems "chain $chain loops"
      break
    }
    dict set clocks [::clock_root [[$item findITerm CLK] getNet]] 1
    set last $item
    set next [::scan_successors [[$item findITerm Q] getNet]]
  }
  incr seen $length
  lappend lengths $length
  if {[dict size $clocks] != 1} {
    lappend problems "chain $chain shifts on [join [dict keys $clocks] { and }]"
  } elseif {($chain < $core_chains) != ([dict keys $clocks] eq "clk")} {
    lappend problems "chain $chain shifts on [dict keys $clocks]"
  }
  if {$last ne "" && [::first_stage $last]} {
    lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
::verdict [expr {[llength $problems] == 0 && $seen == $scan_flops}] scan_chains \
  "$chain_count chains of [join $lengths { }] flops, $seen of $scan_flops flops on them[expr {[llength $problems] ? "; [join [lrange $problems 0 4] {; }]" : ""}]"

set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
if {[llength $core_lengths] == $core_chains} {
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set mean [expr {[tcl::mathop::+ {*}$core_lengths] / double($core_chains)}]
  ::verdict [expr {$mean > 0 && 100 * ($longest - $shortest) / $mean <= $balance_pct}] scan_balance \
    [format "clk chains from %d to %d flops, %.1f%% of the mean apart" $shortest $longest \
      [expr {$mean > 0 ? 100 * ($longest - $shortest) / $mean : 0}]]
} else {
  ::verdict 0 scan_balance "only [llength $core_lengths] clk chains"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
