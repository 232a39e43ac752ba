# Insertion of clk by level of the tree, on the latest and earliest flops
#   LAYOUT=final.def SPEF=slow.spef openroad -no_init -exit scripts/clock_levels.tcl

foreach name {LAYOUT SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "ERROR: $name must name a readable file"
    exit 2
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set project [file dirname [file dirname [file normalize [info script]]]]

if {[info exists ::env(LIBERTY)]} {
  set liberty $::env(LIBERTY)
} else {
  set liberty [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  foreach sram $srams {
    lappend liberty $sram_views/lib/${sram}_slow_1p08V_125C.lib
  }
}
if {[info exists ::env(SDC)]} {
  set sdc $::env(SDC)
} else {
  set sdc $project/constraints/func.sdc
}

# layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_views/lef/$sram.lef
}
read_def $::env(LAYOUT)
foreach file $liberty {
  read_liberty $file
}

# The constraints refer the port budgets to the mean arrival of the built
# tree, which they only compute once told that the tree exists.
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc ::is_gate {inst} {
  string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

proc ::arrival {iterm} {
  # The database escapes brackets in names, and the timer does not.
  set name [regsub -all {\\(.)} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {\1}]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the timer has no pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at $name"
  }
  return $arrival
}

proc ::centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc ::clock_input {inst} {
  if {[::is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc ::path_to {sink} {
  # The cells from the clock port down to SINK, each as {input iterm, instance}
  set cells {}
  set net [$sink getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock path of [[$sink getInst] getName] ends at [$net getName] with no driver"
    }
    set inst [$driver getInst]
    set input [::clock_input $inst]
    if {$input eq "NULL"} {
      error "clock path of [[$sink getInst] getName] runs through [$inst getName] ([[$inst getMaster] getName])"
    }
    set cells [linsert $cells 0 [list $input $inst]]
    set net [$input getNet]
  }
  return $cells
}

proc ::level_of {inst gates_above gates} {
  if {[::is_gate $inst]} {
    return [expr {$gates_above == 0 ? "unit gate" : "leaf gates"}]
  }
  if {$gates_above == 0} {
    return trunk
  }
  if {$gates_above == $gates} {
    return "leaf buffers"
  }
  return [expr {$gates_above == 1 ? "unit gate" : "leaf gates"}]
}

proc ::report_path {title sink} {
  # One line a cell, then each level's delay from the input of its first
  # cell to the input of the next level's first cell, and the wire that it
  # drives. The root is the port's wire to the first buffer. The buffers
  # under a gate count with that gate's level.
  set block [ord::get_db_block]
  set cells [::path_to $sink]
  set gates 0
  foreach cell $cells {
    incr gates [::is_gate [lindex $cell 1]]
  }

  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set from [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set points [list [list root 0.0]]
  set wires {root 0.0}
  set level root
  set gates_above 0
  puts "$title: [[$sink getInst] getName]"
  puts [format "    %-12s %-20s %8s %8s  %s" level cell "in (ns)" "wire um" instance]
  foreach cell $cells {
    lassign $cell input inst
    dict set wires $level [expr {[dict get $wires $level] + [::distance $from [::centre $input]]}]
    set arrival [::arrival $input]
    set next [::level_of $inst $gates_above $gates]
    if {$next ne $level} {
      lappend points [list $next $arrival]
      dict set wires $next 0.0
      set level $next
    }
    puts [format "    %-12s %-20s %8.3f %8.0f  %s" $level [[$inst getMaster] getName] $arrival \
      [::distance $from [::centre $input]] [$inst getName]]
    if {[::is_gate $inst]} {
      incr gates_above
      set from [::centre [$inst findITerm GCLK]]
    } else {
      set from [::centre [$inst findITerm X]]
    }
  }
  set insertion [::arrival $sink]
  dict set wires $level [expr {[dict get $wires $level] + [::distance $from [::centre $sink]]}]
  lappend points [list sink $insertion]
  puts [format "    %-12s %-20s %8.3f %8.0f  %s" sink [[[$sink getInst] getMaster] getName] $insertion \
    [::distance $from [::centre $sink]] [[$sink getMTerm] getName]]

  puts [format "    %-12s %8s %8s" level ns "wire um"]
  foreach point [lrange $points 0 end-1] next [lrange $points 1 end] {
    set name [lindex $point 0]
    puts [format "    %-12s %8.3f %8.0f" $name [expr {[lindex $next 1] - [lindex $point 1]}] [dict get $wires $name]]
    puts [format "FIGURE clock_level_%s_%s_ns %.3f" $title [string map {" " _} $name] [expr {[lindex $next 1] - [lindex $point 1]}]]
  }
  puts [format "    %-12s %8.3f" insertion $insertion]
  puts [format "FIGURE clock_level_%s_insertion_ns %.3f" $title $insertion]
}

# latest and earliest flop of clk
set sinks {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    puts "ERROR: no clock arrival at [get_full_name $pin]"
    exit 1
  }
  lappend sinks [list $arrival $iterm]
}
if {[llength $sinks] == 0} {
  puts "ERROR: clk reaches no flop"
  exit 1
}
set sinks [lsort -real -index 0 $sinks]
::report_path latest [lindex $sinks end 1]
::report_path earliest [lindex $sinks 0 1]

# Most flops sit under a second gate, and the two ends above may not.
foreach sink [lreverse $sinks] {
  set gates 0
  foreach cell [::path_to [lindex $sink 1]] {
    incr gates [::is_gate [lindex $cell 1]]
  }
  if {$gates >= 2} {
    ::report_path latest_leaf_gated [lindex $sink 1]
    break
  }
}
puts [format "FIGURE flop_skew_clk_ns %.3f" [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]]

# clk gates by depth below the port
set depths {}
foreach inst [$block getInsts] {
  if {![::is_gate $inst]} continue
  set cells [::path_to [$inst findITerm CLK]]
  set port_net [expr {[llength $cells] ? [[lindex $cells 0 0] getNet] : [[$inst findITerm CLK] getNet]}]
  if {[[lindex [$port_net getBTerms] 0] getName] ne "clk"} continue
  set depth 1
  foreach cell $cells {
    incr depth [::is_gate [lindex $cell 1]]
  }
  dict lappend depths $depth [::arrival [$inst findITerm CLK]]
}
puts "clk gates by depth: count, earliest and latest arrival at CLK (ns)"
foreach depth [lsort -integer [dict keys $depths]] {
  set arrivals [lsort -real [dict get $depths $depth]]
  puts [format "    %d  %5d  %.3f  %.3f" $depth [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}

# clk by quarter of the core
# Earliest and latest flop and SRAM clock in each quarter, by where the
# sink lies, so that the quarters can be held against each other
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quarters {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [::centre $iterm] x y
  set quarter [expr {$y < $middle_y ? "south" : "north"}]_[expr {$x < $middle_x ? "west" : "east"}]
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "flop"}]
  dict lappend quarters $quarter $kind [get_property $pin arrival_max_rise]
}
puts "clk by quarter of the core: flops and SRAM clocks, earliest and latest arrival (ns)"
foreach quarter {north_west north_east south_west south_east} {
  if {![dict exists $quarters $quarter]} {
    puts "ERROR: no clk sink in the $quarter quarter"
    exit 1
  }
  set flops {}
  set memories {}
  foreach {kind arrival} [dict get $quarters $quarter] {
    if {$kind eq "sram"} {
      lappend memories $arrival
    } else {
      lappend flops $arrival
    }
  }
  set flops [lsort -real $flops]
  set memories [lsort -real $memories]
  puts [format "    %-10s  flops %5d  %.3f to %.3f  SRAMs %2d  %s" $quarter [llength $flops] \
    [lindex $flops 0] [lindex $flops end] [llength $memories] \
    [expr {[llength $memories] ? [format "%.3f to %.3f" [lindex $memories 0] [lindex $memories end]] : "-"}]]
  puts [format "FIGURE clock_%s_latest_ns %.3f" $quarter [lindex $flops end]]
}
