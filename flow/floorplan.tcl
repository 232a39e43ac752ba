# Floorplan of gilia_ras: macros, keep-outs, slot regions and pins.
# Macros are found by their master and their unit's index in the name, so
# the script follows the netlist rather than a list of instance names.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

# plan, in um
set halo 20.0
set bank_channel 80.0
set bank_pair_gap 10.0
set west_corridor 40.0
set ingest_strip 61.2
set crossbar_strip 330.0
set result_band 200.0
set region_gap 6.0
set least_control_height 100.0

proc ::macro_index {name group_names} {
  # The unit index is the number in the first part of the name that differs
  # between the instances of one group.
  set parts [split $name .]
  set other [split [lindex [lsearch -all -inline -not -exact $group_names $name] 0] .]
  foreach part $parts other_part $other {
    if {$part ne $other_part} {
      regexp {(\d+)} $part -> index
      return [list $index [join [lrange $parts 0 [lsearch -exact $parts $part]] .]]
    }
  }
  error "no index in $name"
}

# macros by master
set banks {}
set stack_candidates {}
set context_tables {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  switch -glob [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x64_* { lappend banks [$inst getName] }
    RM_IHPSG13_1P_256x32_* { lappend stack_candidates [$inst getName] }
    RM_IHPSG13_1P_256x48_* { lappend context_tables [$inst getName] }
    default { error "macro [$inst getName] of [[$inst getMaster] getName] has no place in the plan" }
  }
}

# The slot stacks share one name apart from their index. The result buffer
# is the 256x32 memory whose name matches no other.
set by_shape {}
foreach name $stack_candidates {
  dict lappend by_shape [regsub -all {\d+} $name #] $name
}
set stacks {}
set result_buffers {}
dict for {shape names} $by_shape {
  if {[llength $names] > 1} {
    set stacks $names
  } else {
    lappend result_buffers {*}$names
  }
}
if {[llength $banks] != 8 || [llength $context_tables] != 1 || [llength $result_buffers] != 1 || [llength $stacks] < 2} {
  error "floorplan: expected 8 banks, 1 context table, 1 result buffer and the slot stacks; found [llength $banks], [llength $context_tables], [llength $result_buffers] and [llength $stacks]"
}
set slot_count [llength $stacks]
if {$slot_count % 2} {
  error "floorplan: the slot array has two rows, and $slot_count slots do not fill them"
}
set slot_columns [expr {$slot_count / 2}]

set bank_by_index {}
foreach name $banks {
  lassign [::macro_index $name $banks] index prefix
  dict set bank_by_index $index $name
}
set stack_by_index {}
set ::slot_prefix {}
foreach name $stacks {
  lassign [::macro_index $name $stacks] index prefix
  dict set stack_by_index $index $name
  dict set ::slot_prefix $index "$prefix."
}

proc ::put_macro {name x y orientation} {
  # On the site grid, as given, so that no macro leaves the core
  set x [expr {0.48 * floor($x / 0.48 + 1e-6)}]
  set y [expr {0.42 * floor($y / 0.42 + 1e-6)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

proc ::macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [::macro_size [lindex $banks 0]] bank_w macro_h
lassign [::macro_size [lindex $stacks 0]] stack_w
lassign [::macro_size [lindex $context_tables 0]] context_w

# fit
set bank_pair_h [expr {2 * $macro_h + $bank_channel}]
set bank_column_bottom [expr {$core_y + $macro_h + 2 * $halo + $ingest_strip}]
set bank_column_top [expr {$bank_column_bottom + 4 * $bank_pair_h + 3 * $bank_pair_gap}]
if {$bank_column_top > $core_y + $core_h - $least_control_height} {
  error "floorplan: the bank column reaches [format %.1f $bank_column_top] um, which leaves the control region under $least_control_height um"
}
set bank_x [expr {$core_x + $west_corridor}]
set slots_x [expr {$bank_x + $bank_w + $halo + $crossbar_strip}]
set column_w [expr {($core_x + $core_w - $slots_x) / $slot_columns}]
if {$column_w < $stack_w} {
  error "floorplan: slot columns of [format %.1f $column_w] um are narrower than a stack SRAM ($stack_w um)"
}
set middle_y [expr {$core_y + $core_h / 2}]

# context table, south-west corner, pins up
::put_macro [lindex $context_tables 0] $core_x $core_y MX

# Fail store banks, west, in facing pairs around their channels: the upper
# bank of a pair has its pins down (R0), the lower one up (MX). Bank 0 is
# at the top. A corridor along the west edge takes the ingest write bus and
# the MBIST bus past the banks to the channels.
for {set pair 0} {$pair < 4} {incr pair} {
  set lower_y [expr {$bank_column_bottom + (3 - $pair) * ($bank_pair_h + $bank_pair_gap)}]
  ::put_macro [dict get $bank_by_index [expr {2 * $pair}]] $bank_x [expr {$lower_y + $macro_h + $bank_channel}] R0
  ::put_macro [dict get $bank_by_index [expr {2 * $pair + 1}]] $bank_x $lower_y MX
}

# Slot stacks against the north and south edges, pins toward their slots.
# The lower half of the slot indices is the north row.
foreach index [lsort -integer [dict keys $stack_by_index]] {
  set column [expr {$index % $slot_columns}]
  set x [expr {$slots_x + $column * $column_w + ($column_w - $stack_w) / 2}]
  if {$index < $slot_columns} {
    ::put_macro [dict get $stack_by_index $index] $x [expr {$core_y + $core_h - $macro_h}] R0
  } else {
    ::put_macro [dict get $stack_by_index $index] $x $core_y MX
  }
}

# result buffer, east end of the middle band, unrotated with its pins down
set result_y [expr {$middle_y + $result_band / 2 - $halo - $macro_h}]
::put_macro [lindex $result_buffers 0] [expr {$core_x + $core_w - $stack_w}] $result_y R0

# Keep-outs: every macro keeps the halo toward logic. It is cut off at the
# core edge, and between macros that face each other it fills the gap.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $margin, [$core xMin])}] [expr {max([$box yMin] - $margin, [$core yMin])}] \
    [expr {min([$box xMax] + $margin, [$core xMax])}] [expr {min([$box yMax] + $margin, [$core yMax])}]
}

# The west corridor is kept for wires.
odb::dbBlockage_create $block [$core xMin] [expr {round(($bank_column_bottom - $halo) * $dbu)}] \
  [expr {round($bank_x * $dbu)}] [expr {round(($bank_column_top + $halo) * $dbu)}]

# Slot regions: one fence for each slot, between its stack's keep-out and
# the result band.
set north_low [expr {$middle_y + $result_band / 2}]
set north_high [expr {$core_y + $core_h - $macro_h - $halo}]
set south_low [expr {$core_y + $macro_h + $halo}]
set south_high [expr {$middle_y - $result_band / 2}]
set members {}
foreach inst [$block getInsts] {
  dict for {index prefix} $::slot_prefix {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      dict lappend members $index $inst
      break
    }
  }
}
foreach index [lsort -integer [dict keys $::slot_prefix]] {
  set column [expr {$index % $slot_columns}]
  set low_x [expr {$slots_x + $column * $column_w + ($column > 0 ? $region_gap / 2 : 0)}]
  set high_x [expr {$slots_x + ($column + 1) * $column_w - ($column < $slot_columns - 1 ? $region_gap / 2 : 0)}]
  if {$index < $slot_columns} {
    set low_y $north_low
    set high_y $north_high
  } else {
    set low_y $south_low
    set high_y $south_high
  }
  set region [odb::dbRegion_create $block slot$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($low_x * $dbu)}] [expr {round($low_y * $dbu)}] \
    [expr {round($high_x * $dbu)}] [expr {round($high_y * $dbu)}]
  set group [odb::dbGroup_create $region slot$index]
  foreach inst [dict get $members $index] {
    $group addInst $inst
  }
  set area 0.0
  foreach inst [dict get $members $index] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  utl::info FLW 901 [format "slot %d: %d cells, %.0f um2 in a region of %.0f um2 (%.0f%%)" $index \
    [llength [dict get $members $index]] $area [expr {($high_x - $low_x) * ($high_y - $low_y)}] \
    [expr {100 * $area / (($high_x - $low_x) * ($high_y - $low_y))}]]
}

# Pins by interface edge. Records enter on the west at the ingest strip,
# results leave on the east beside the result buffer's pins, and APB, scan,
# MBIST and test pins sit on the north edge over the control region. The
# clock and core reset enter near the middle of the north edge.
proc ::spread_pins {names edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {($to - $from) / double([llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -force_to_die_boundary }
      east { place_pin -pin_name $name -layer Metal3 -location [list [expr {[$die xMax] / double($dbu)}] $position] -force_to_die_boundary }
      north { place_pin -pin_name $name -layer Metal2 -location [list $position [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}
proc ::bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set ingest_low [expr {$core_y + $macro_h + $halo}]
set ingest_high [expr {$ingest_low + $ingest_strip}]
::spread_pins [list rec_valid {*}[::bus rec_data 64] rec_ready] west $ingest_low $ingest_high

::spread_pins [list res_valid {*}[::bus res_data 32] res_last res_ready] east \
  [expr {$middle_y - $result_band / 2}] [expr {$result_y - $halo}]

set north_pins [list pclk presetn psel penable pwrite {*}[::bus paddr 12] {*}[::bus pwdata 32] \
  {*}[::bus prdata 32] pready pslverr irq bist_start bist_done bist_fail test_mode scan_en \
  {*}[::bus scan_in 16] {*}[::bus scan_out 16]]
::spread_pins $north_pins north [expr {$core_x + $halo}] [expr {$bank_x + $bank_w}]

# The middle of the north edge lies over the first slot's stack SRAM, which
# kept the clock trunk's first buffer 155 um from its port. The clock and
# the core reset enter just west of that SRAM's keep-out instead, where no
# macro lies under the pin and the trunk can start right at it.
set clock_x [expr {$slots_x + ($column_w - $stack_w) / 2 - $halo}]
::spread_pins {clk rst_n} north [expr {$clock_x - 20}] $clock_x

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place on an edge"
  }
}
