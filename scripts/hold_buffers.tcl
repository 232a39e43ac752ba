# Hold-buffer area over the standard-cell area of a layout after the clock tree

set most_pct 2.0

source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold is repaired once the tree is built, so a layout without one has
# nothing to count yet.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
if {$clock_nets == 0} {
  puts "ERROR: $layout has no clock tree"
  exit 2
}

set cell_area 0.0
set cells 0
set hold_area 0.0
set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fill, decap and tap cells left out
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  # repair_timing, in the hook after the clock tree and again after global
  # routing, names each cell that it inserts for hold hold<N>, and takes
  # buffers or the kit's delay cells for them. A cell counts as a hold
  # buffer if its name is hold<N>, or if it is a delay cell, which nothing
  # but hold repair puts in the netlist.
  set name [$inst getName]
  if {[regexp {^hold\d+$} $name] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    dict incr by_master [$master getName]
  }
}
if {$cells == 0} {
  puts "ERROR: no standard cell in $layout"
  exit 2
}

set hold_count 0
puts "hold buffers by cell:"
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
  puts [format "  %6d  %s" $count $master]
  incr hold_count $count
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d standard cells, %.0f um2; %d hold buffers, %.0f um2" \
  [file tail $layout] $cells $cell_area $hold_count $hold_area]
puts [format "FIGURE hold_buffers %d" $hold_count]
puts [format "FIGURE hold_buffer_area_um2 %.1f" $hold_area]
puts [format "FIGURE hold_buffer_area_pct %.3f" $share]
if {$share > $most_pct} {
  puts [format "FAIL hold buffers take %.3f%% of the cell area, more than %.1f%%" $share $most_pct]
  exit 1
}
puts [format "PASS hold buffers take %.3f%% of the cell area, at most %.1f%%" $share $most_pct]
