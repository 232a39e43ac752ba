# Functional ECO on release 1.1's routed database: the edits
# The edits come from scripts/eco_plan.py: new cells and their nets, the
# endpoints that move to them, and the cells that then drive nothing. New
# cells go next to the pins that they join and only they move in
# legalisation. The nets whose pins changed lose their wires and are listed;
# flow/eco1_route.tcl routes them with every other wire held, and
# flow/eco1_import.tcl takes the result back. Timing is judged and, where
# needed, repaired afterwards by the timing ECO stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_start.odb eco1_start.sdc
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(ECO_PLAN)
set ::eco_tie_cells $eco_tie_cells

set db [ord::get_db]
set block [ord::get_db_block]

# Names with brackets are held escaped in the database.
proc ::eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 940 "ECO: no instance $name"
  }
  return $inst
}

proc ::eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 941 "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

set ::touched [dict create]
proc ::eco_touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getId] $net
  }
}

# net that a source of the plan names
set ::tie_count 0
proc ::eco_net {source near} {
  set block [ord::get_db_block]
  lassign $source kind first second
  switch $kind {
    pin {
      set iterm [::eco_iterm [::eco_inst $first] $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco1_net_[[$iterm getInst] getName]_$second"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        utl::error FLW 942 "ECO: no port $first"
      }
      return [$bterm getNet]
    }
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        utl::error FLW 943 "ECO: net $first is used before its cell is made"
      }
      return $net
    }
    constant {
      lassign $::eco_tie_cells low_master low_pin high_master high_pin
      set master [expr {$first ? $high_master : $low_master}]
      set pin [expr {$first ? $high_pin : $low_pin}]
      incr ::tie_count
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_tie_$::tie_count"]
      set net [odb::dbNet_create $block "eco1_tie_net_$::tie_count"]
      [$tie findITerm $pin] connect $net
      return $net
    }
  }
  utl::error FLW 944 "ECO: unknown source $source"
}

remove_fillers

# cells before the edits
set start_masters [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [$inst getLocation]
}

# new cells, outputs first so that cells of one cone can name each other
set new_insts {}
foreach cell $eco_new_cells {
  lassign $cell name master inputs outputs
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 945 "ECO: could not make $name ($master)"
  }
  lappend new_insts $inst
  foreach {pin net_name} $outputs {
    set net [odb::dbNet_create $block $net_name]
    [::eco_iterm $inst $pin] connect $net
  }
}
foreach cell $eco_new_cells {
  lassign $cell name master inputs outputs
  set inst [$block findInst $name]
  foreach {pin source} $inputs {
    set net [::eco_net $source $name]
    [::eco_iterm $inst $pin] connect $net
    ::eco_touch $net
  }
  foreach iterm [$inst getITerms] {
    ::eco_touch [$iterm getNet]
  }
}

# endpoints to their new sources
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin source
  set iterm [::eco_iterm [::eco_inst $name] $pin]
  ::eco_touch [$iterm getNet]
  $iterm disconnect
  set net [::eco_net $source $name]
  $iterm connect $net
  ::eco_touch $net
}

# cells that drive nothing now
foreach name $eco_removed {
  set inst [::eco_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      ::eco_touch $net
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
}
set emptied 0
dict for {id net} $::touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched $id
    odb::dbNet_destroy $net
    incr emptied
  }
}
utl::info FLW 946 [format "ECO: %d cells added, %d removed, %d endpoints moved, %d nets emptied and removed" \
  [expr {[llength $new_insts] + $::tie_count}] [llength $eco_removed] [llength $eco_endpoints] $emptied]

# Each new cell starts at the weighted mean of the placed pins on its
# nets. The release's pins that a new cell drives weigh four times as much
# as the others, so that a cone ends beside the endpoint that it drives
# and the long wire comes before it. Cells that meet only other new cells
# take their places in later rounds.
proc ::eco_pin_centre {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach inst [$block getInsts] {
  if {[string match eco1_* [$inst getName]]} {
    lappend new_insts $inst
  }
}
set new_insts [lsort -unique $new_insts]
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set total 0.0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set driving [$iterm isOutputSignal]
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[string match eco1_* [$peer getName]]} {
          if {![dict exists $placed [$peer getName]]} continue
          lassign [dict get $placed [$peer getName]] x y
          set weight 1.0
        } else {
          lassign [::eco_pin_centre $other] x y
          set weight [expr {$driving ? 4.0 : 1.0}]
        }
        set sum_x [expr {$sum_x + $weight * $x}]
        set sum_y [expr {$sum_y + $weight * $y}]
        set total [expr {$total + $weight}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        set total [expr {$total + 1.0}]
      }
    }
    if {$total == 0} continue
    dict set placed [$inst getName] [list [expr {int($sum_x / $total)}] [expr {int($sum_y / $total)}]]
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    utl::error FLW 947 "ECO: [$inst getName] meets no placed pin"
  }
  lassign [dict get $placed [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The new nets can span the die (the group clocks reach fourteen unit
# gates), so they are buffered and their drivers sized as the placement
# calls for, with margins on slew and load because a routed wire reads
# slower than the placement's estimate of it. Every other net keeps its
# routed form: by the placement's
# estimates some of them would be repaired too, which sign-off's
# extraction of the routed nets does not ask for.
# Cells of the release are not resized either, so that none of them moves.
set_dont_touch [get_nets *]
set_dont_touch [get_cells *]
dict for {id net} $::touched {
  unset_dont_touch [get_nets [$net getName]]
}
foreach inst $new_insts {
  unset_dont_touch [get_cells [$inst getName]]
}
estimate_parasitics -placement
repair_design -slew_margin 60 -cap_margin 60

# Synthesis gave the new cones its smallest cells, which are slow on wires
# that cross the die (the group select reaches all sixteen memories), so
# they are sized for setup, with the release's cells still held.
repair_timing -setup -setup_margin 0.1 -sequence "size"
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
utl::info FLW 952 [format "ECO: after the repair of the new cones, setup %.3f ns by the placement's estimates" \
  [worst_slack -max]]

# The repairs make room for their cells by shifting neighbours. Cells of
# the release go back to their places, and only new cells are legalised.
set returned 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    $inst setLocation {*}[dict get $start_places $name]
    incr returned
  }
}
utl::info FLW 953 "ECO: $returned cells of the release put back in their places"

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_masters $name]
      && [dict get $start_masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# nets on every new, resized or moved cell
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name]} {
    if {[dict get $start_masters $name] eq [[$inst getMaster] getName]
        && [dict get $start_places $name] eq [$inst getLocation]} {
      continue
    }
    incr resized
    utl::info FLW 951 "ECO: $name of the release resized or moved: [dict get $start_masters $name] at [dict get $start_places $name] is [[$inst getMaster] getName] at [$inst getLocation], [$inst getPlacementStatus]"
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    ::eco_touch [$iterm getNet]
  }
}
utl::info FLW 950 "ECO: $added cells added in all, $resized resized or moved"

set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]]} {
    lappend new_insts $inst
  }
}
set displacement 0
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} continue
  lassign [dict get $placed [$inst getName]] x y
  set box [$inst getBBox]
  set moved [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  set displacement [expr {max($displacement, $moved)}]
}
utl::info FLW 948 [format "ECO: new cells legalised, largest move %.1f um" \
  [expr {$displacement / double([$block getDbUnitsPerMicron])}]]

# wires of the nets whose pins changed
dict for {id net} $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 949 "ECO: [dict size $::touched] nets to route again"

# The nets to route, for the scratch session, which sees every other
# routed net as fixed, and the new cells.
set names [open $::env(RESULTS_DIR)/eco1_nets.txt w]
dict for {id net} $::touched {
  puts $names [$net getName]
}
close $names
set names [open $::env(RESULTS_DIR)/eco1_new_cells.txt w]
foreach inst $new_insts {
  puts $names [$inst getName]
}
close $names

# With the other wires held, a new cell under another net's Metal1, or
# with no Metal2 column free over a pin, can't be reached. Such cells go
# to the nearest open sites (scripts/eco_spots.py), which also lists the
# nets near the new pins that the router may move.
write_def $::env(RESULTS_DIR)/5_3_eco1_placed.def
set lefs [list --lef $::env(SC_LEF)]
foreach lef $::env(ADDITIONAL_LEFS) {
  lappend lefs --lef $lef
}
puts [exec python3 $::env(ECO_SPOTS) --tech-lef $::env(TECH_LEF) {*}$lefs \
  --def $::env(RESULTS_DIR)/5_3_eco1_placed.def --new $::env(RESULTS_DIR)/eco1_new_cells.txt \
  --nets $::env(RESULTS_DIR)/eco1_nets.txt --moves $::env(RESULTS_DIR)/eco1_moves.tcl \
  --free $::env(RESULTS_DIR)/eco1_free_nets.txt]
proc ::eco_move {name x y orient} {
  set inst [::eco_inst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    utl::error FLW 954 "ECO: $name moved to ([$box xMin] [$box yMin]), not ($x $y)"
  }
}
source $::env(RESULTS_DIR)/eco1_moves.tcl

# Fillers go in now, as the release placed them before its detailed route.

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_def $::env(RESULTS_DIR)/5_3_eco1_edit.def
write_db $::env(RESULTS_DIR)/5_3_eco1_edit.odb
