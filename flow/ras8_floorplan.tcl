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

# Bank regions
# Each bank's arbiter takes requests from every slot, so global placement
# drew about half of each bank's cells toward the middle of the slot array,
# up to 1 mm from the bank, and the bank's gated clock had to reach them
# there. One region for each facing pair of banks holds their cells to the
# pair's height, from the banks to the slot array, and leaves the strip to
# the crossbar's cells as well.
set bank_members {}
foreach index [dict keys $bank_by_index] {
  lassign [::macro_index [dict get $bank_by_index $index] $banks] unused prefix
  dict set bank_members $index {}
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      dict lappend bank_members $index $inst
    }
  }
}
for {set pair 0} {$pair < 4} {incr pair} {
  set lower_y [expr {$bank_column_bottom + (3 - $pair) * ($bank_pair_h + $bank_pair_gap)}]
  set low_y [expr {$lower_y - $bank_pair_gap / 2}]
  set high_y [expr {$lower_y + $bank_pair_h + $bank_pair_gap / 2}]
  set high_x [expr {$slots_x - $region_gap / 2}]
  set region [odb::dbRegion_create $block bank_pair$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($bank_x * $dbu)}] [expr {round($low_y * $dbu)}] \
    [expr {round($high_x * $dbu)}] [expr {round($high_y * $dbu)}]
  set group [odb::dbGroup_create $region bank_pair$pair]
  set count 0
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    foreach inst [dict get $bank_members $index] {
      $group addInst $inst
      incr count
    }
  }
  utl::info FLW 906 [format "bank pair %d: %d cells in a region %.0f to %.0f um high" $pair $count $low_y $high_y]
}
