# Before the clock tree: slot fences off, clock gates beside their loads,
# a trunk from the clock port to the centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slot fences
# The tree builder places its buffers only where a cell outside the fences
# may stand, so with the slot regions in place the clock of a slot ran out
# to the result band and the gaps between the stacks and back, up to 1 mm a
# stage (1.5 ns of skew). The regions have done their work once the cells
# are placed.
set regions 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
  incr regions
}
utl::info FLW 930 "$regions slot regions removed ahead of the clock tree"

# Clock gates
# Placement draws a gate toward the logic of its enable, on average 260 um
# from the registers that it clocks. Each gate moves to the mean position
# of its clock loads, the innermost gates first, so that a unit gate sees
# the gates below it where they end up.
proc ::is_clock_gate {inst} {
  string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}

proc ::gates_above {inst} {
  set count 0
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[::is_clock_gate $driver]} {
      incr count
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match {sg13g2_[bi][un][fv]_*} [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $count
}

set gates {}
foreach inst [$block getInsts] {
  if {[::is_clock_gate $inst]} {
    lappend gates [list $inst [::gates_above $inst]]
  }
}
set moved 0
set distance 0.0
foreach item [lsort -integer -decreasing -index 1 $gates] {
  set gate [lindex $item 0]
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]
  if {[llength $loads] == 0} continue
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set master [$gate getMaster]
  set new_x [expr {round($x / [llength $loads] - [$master getWidth] / 2.0)}]
  set new_y [expr {round($y / [llength $loads] - [$master getHeight] / 2.0)}]
  set old [$gate getBBox]
  set distance [expr {$distance + (abs($new_x - [$old xMin]) + abs($new_y - [$old yMin])) / double($dbu)}]
  $gate setLocation $new_x $new_y
  incr moved
}
utl::info FLW 931 [format "%d clock gates moved to the centroid of their loads, %.0f um on average" \
  $moved [expr {$moved ? $distance / $moved : 0}]]
detailed_placement

# Clock trunk
# clk enters on the north edge, and the tree builder's own trunk wandered
# up to 1 mm sideways a stage on its way down, reaching the middle of the
# core after 0.9 ns. Three sg13g2_buf_16 take it straight down to a root
# at the centre of the core, fixed so that the builder grows the tree from
# there.
set core [$block getCoreArea]
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set top_y [expr {[$core yMax] - 10 * $dbu}]
set clock_loads [lmap iterm [[$clock_port getNet] getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}]
set from [$clock_port getNet]
set stages 3
for {set stage 1} {$stage <= $stages} {incr stage} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clock_trunk_$stage"]
  # Nets take a name apart from their buffers: a netlist reader refuses a
  # cell and a wire of one name.
  set output [odb::dbNet_create $block "clock_trunk_net_$stage"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $from
  [$buffer findITerm X] connect $output
  set x [expr {[$port_box xMin] + ($root_x - [$port_box xMin]) * $stage / $stages}]
  set y [expr {$top_y + ($root_y - $top_y) * ($stage - 1) / ($stages - 1)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set from $output
}
foreach iterm $clock_loads {
  $iterm disconnect
  $iterm connect $from
}
detailed_placement
for {set stage 1} {$stage <= $stages} {incr stage} {
  [$block findInst clock_trunk_$stage] setPlacementStatus FIRM
  set_dont_touch [get_cells clock_trunk_$stage]
  if {$stage < $stages} {
    set_dont_touch [get_nets clock_trunk_net_$stage]
  }
}

# The port's own net is held too. Left free, it got the builder's root
# buffer 166 um inside the core, and the way from the port to the trunk
# took 0.37 ns at the slow corner (route-04).
set_dont_touch [get_nets clk]
utl::info FLW 933 "clk trunk of $stages buffers from the port to the core centre"
