# Floorplan of gilia_ras8: the release's, with the clock entry moved

source [file join [file dirname [info script]] floorplan.tcl]

# Clock entry
# With four slot columns the release's rule puts clk just west of stack
# 0's keep-out, 423 um west of the core centre. The clock and the core reset
# enter instead through the gap between the keep-outs of the first two
# north stacks, over the boundary of slots 0 and 1, so that the trunk runs
# nearly straight down to the root.
set north_stacks {}
foreach name $stacks {
  set box [[$block findInst $name] getBBox]
  if {[$box yMax] > [$core yMax] - $halo * $dbu} {
    lappend north_stacks [list [$box xMin] [$box xMax]]
  }
}
set north_stacks [lsort -integer -index 0 $north_stacks]
if {[llength $north_stacks] != $slot_columns} {
  error "floorplan: [llength $north_stacks] stacks against the north edge, $slot_columns expected"
}
set gap_west [expr {[lindex $north_stacks 0 1] / double($dbu) + $halo}]
set gap_east [expr {[lindex $north_stacks 1 0] / double($dbu) - $halo}]
set clock_entry_x [expr {($gap_west + $gap_east) / 2}]
if {$gap_east - $clock_entry_x < 15.0} {
  error [format "floorplan: the gap between stacks 0 and 1 (%.1f to %.1f um) is too narrow for clk and rst_n" \
    $gap_west $gap_east]
}
foreach name {clk rst_n} x [list $clock_entry_x [expr {$clock_entry_x + 10.0}]] {
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_h] -force_to_die_boundary
}
utl::info FLW 905 [format "clk and rst_n enter at x = %.1f um, between the keep-outs of stacks 0 and 1 (%.1f to %.1f um)" \
  $clock_entry_x $gap_west $gap_east]
