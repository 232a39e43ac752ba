# One seeded fault in a copy of a routed database: LAYOUT, EDIT, TARGET

foreach name {LAYOUT EDIT TARGET} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
if {![file readable $::env(LAYOUT)]} {
  puts "ERROR: cannot read '$::env(LAYOUT)'"
  exit 2
}

read_db $::env(LAYOUT)
set block [ord::get_db_block]

switch -- $::env(EDIT) {
  misplaced {
    # half a site east, off its site
    set inst [$block findInst clock_trunk_1]
    if {$inst eq "NULL"} {
      puts "ERROR: no instance clock_trunk_1"
      exit 2
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    # The database refuses to move a FIRM instance, so the status is lifted
    # for the move and put back after it.
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $site_width / 2}] $y
    $inst setPlacementStatus $status
    puts "edit: clock_trunk_1 moved from ($x $y) to ([expr {$x + $site_width / 2}] $y)"
  }

  rail_cut {
    # The lowest VDD rail on Metal1 loses every via that lands on it,
    # which leaves the rail and the cells on it apart from the grid.
    set rail {}
    set boxes {}
    foreach wire [[$block findNet VDD] getSWires] {
      foreach box [$wire getWires] {
        lappend boxes $box
        if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1"} {
          set corners [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
          if {$rail eq "" || [lindex $corners 0] < [lindex $rail 0]
              || ([lindex $corners 0] == [lindex $rail 0] && [lindex $corners 1] < [lindex $rail 1])} {
            set rail $corners
          }
        }
      }
    }
    if {$rail eq ""} {
      puts "ERROR: VDD has no rail on Metal1"
      exit 2
    }
    lassign $rail y_min x_min x_max y_max
    set removed 0
    foreach box $boxes {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal1"} {
        continue
      }
      if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
    if {$removed == 0} {
      puts "ERROR: no via lands on the VDD rail at ($x_min $y_min)"
      exit 2
    }
    puts "edit: $removed vias removed from the VDD rail ($x_min $y_min) to ($x_max $y_max) on Metal1"
  }

  unrouted {
    set net [$block findNet rec_valid]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      puts "ERROR: net rec_valid has no wire"
      exit 2
    }
    odb::dbWire_destroy [$net getWire]
    puts "edit: wire of net rec_valid removed"
  }

  default {
    puts "ERROR: unknown edit '$::env(EDIT)'"
    exit 2
  }
}

write_db $::env(TARGET)
