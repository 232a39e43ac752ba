# Buffer trees for the die-wide control nets: scan_en, test_mode, the
# synchronized core reset and any other data net whose loads spread over
# the die. Timing-driven global placement buffers such nets as chains of
# repeaters a dozen deep, which put them among the worst paths. The
# repeaters are taken out again, and each level of the new tree groups its
# loads by location into clusters of at most 8, with a buffer at the
# centre of each cluster. repair_design sizes the buffers afterwards.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::tree_fanout 8
set ::tree_buffers 0
set least_loads 200
set least_span 1000.0

proc ::is_repeater {inst} {
  string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]
}

proc ::output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc ::sinks {net inverted repeaters_name} {
  # Loads behind the repeaters of a net, each with its number of
  # inversions, and the repeaters on the way
  upvar 1 $repeaters_name repeaters
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[::is_repeater $inst] && [::output_net $inst] ne "NULL"} {
      lappend repeaters $inst
      set parity [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? 1 - $inverted : $inverted}]
      lappend found {*}[::sinks [::output_net $inst] $parity repeaters]
    } else {
      lappend found [list $iterm $inverted]
    }
  }
  return $found
}

proc ::clusters {items} {
  # Halves a list of {x y iterm} across its longer side until each part
  # holds at most ::tree_fanout items
  if {[llength $items] <= $::tree_fanout} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  # Parts of a whole number of clusters keep the leaves full.
  set needed [expr {([llength $items] + $::tree_fanout - 1) / $::tree_fanout}]
  set half [expr {($needed / 2) * [llength $items] / $needed}]
  concat [::clusters [lrange $sorted 0 [expr {$half - 1}]]] [::clusters [lrange $sorted $half end]]
}

proc ::centre {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::common_group {iterms} {
  # The fence of the loads, if they all share one
  set group [[[lindex $iterms 0] getInst] getGroup]
  foreach iterm $iterms {
    if {[[$iterm getInst] getGroup] ne $group} {
      return NULL
    }
  }
  return $group
}

proc ::add_buffer {net loads cell x y} {
  # A buffer at x, y in dbu that takes LOADS over from NET
  set block [ord::get_db_block]
  set index [incr ::tree_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "control_tree_$index"]
  set output [odb::dbNet_create $block "control_tree_net_$index"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set group [::common_group $loads]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  return $buffer
}

proc ::build_tree {net} {
  # Upper levels drive longer wires and get stronger buffers.
  set cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set level 0
  while {1} {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : ""}
    }] {}]
    if {[llength $loads] <= $::tree_fanout} break
    set cell [lindex $cells [expr {min($level, [llength $cells] - 1)}]]
    incr level
    set items [lmap iterm $loads { list {*}[::centre $iterm] $iterm }]
    set count 0
    foreach cluster [::clusters $items] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 0 }]] / double([llength $cluster])}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / double([llength $cluster])}]
      ::add_buffer $net [lmap item $cluster { lindex $item 2 }] $cell $x $y
      incr count
    }
    utl::info FLW 912 "  level $level: $count buffers of $cell"
  }

  # The root buffer stands at the driver, or at the pin of a port.
  set driver [$net getFirstOutput]
  set box [expr {$driver ne "NULL" ? [[$driver getInst] getBBox] : [[lindex [$net getBTerms] 0] getBBox]}]
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] {}]
  set buffer [::add_buffer $net $loads sg13g2_buf_16 [$box xMin] [$box yMin]]
  return [[$buffer findITerm X] getNet]
}

# control nets
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [::is_repeater [$driver getInst]]} continue
  if {$driver eq "NULL" && [llength [$net getBTerms]] == 0} continue
  set repeaters {}
  set sinks [::sinks $net 0 repeaters]
  if {[llength $sinks] < $least_loads} continue
  set clock 0
  set xs {}
  set ys {}
  foreach item $sinks {
    set iterm [lindex $item 0]
    if {[[$iterm getMTerm] getName] in {CLK A_CLK}} {
      set clock 1
      break
    }
    lassign [::centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {$clock} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span < $least_span} continue
  lappend roots [list $net $sinks $repeaters]
}

# A load that drives another control net, such as the select of the reset
# bypass, hangs on the root buffer and skips the levels of the tree.
set root_nets [lmap root $roots { lindex $root 0 }]
proc ::drives_root {iterm root_nets} {
  foreach pin [[$iterm getInst] getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] in $root_nets} {
      return 1
    }
  }
  return 0
}

set index 0
foreach root $roots {
  lassign $root net sinks repeaters
  set name [$net getName]
  set inverted [lsearch -all -inline -index 1 $sinks 1]
  utl::info FLW 911 [format "control tree of %s: %d loads, %d of them inverted, %d repeaters replaced" \
    $name [llength $sinks] [llength $inverted] [llength $repeaters]]

  # old repeaters out
  foreach inst $repeaters {
    set output [::output_net $inst]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }

  # loads back on the root, or on one inverter for those that were inverted
  set inverted_net NULL
  if {[llength $inverted] > 0} {
    set inverted_net [odb::dbNet_create $block "control_tree_inverted_$index"]
    set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] "control_tree_inverter_$index"]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set box [[$driver getInst] getBBox]
      $inverter setLocation [$box xMin] [$box yMin]
    } else {
      set box [[lindex [$net getBTerms] 0] getBBox]
      $inverter setLocation [$box xMin] [$box yMin]
    }
    $inverter setPlacementStatus PLACED
  }
  set early {}
  foreach item $sinks {
    lassign $item iterm parity
    $iterm disconnect
    if {!$parity && [::drives_root $iterm $root_nets]} {
      lappend early $iterm
      continue
    }
    $iterm connect [expr {$parity ? $inverted_net : $net}]
  }

  set top [::build_tree $net]
  foreach iterm $early {
    $iterm connect $top
  }
  if {$inverted_net ne "NULL"} {
    ::build_tree $inverted_net
  }
  incr index
}
