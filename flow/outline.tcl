# Outline of gilia_ras from the synthesized netlist.
# The core holds the cells, with every flop counted as its scan twin, and
# the macros at CORE_UTILIZATION percent, in a rectangle of height over
# width CORE_ASPECT_RATIO. Writes DIE_AREA and CORE_AREA for the flow.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::master_area {master dbu} {
  expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [::master_area $master $dbu]}]
    continue
  }
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> kind]} {
    set master [$db findMaster sg13g2_s$kind]
    incr flops
  }
  set cell_area [expr {$cell_area + [::master_area $master $dbu]}]
}

set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set site_w 0.48
set row_h 3.78
set width [expr {$site_w * round(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $site_w)}]
set height [expr {$row_h * round($core_area / $width / $row_h)}]

# The core sits on the site grid, a whole number of rows from the die edge.
set margin_x [expr {$site_w * 21}]
set margin_y [expr {$row_h * 3}]
set die_w [expr {$width + 2 * $margin_x}]
set die_h [expr {$height + 2 * $margin_y}]

set out [open $::env(OUTLINE_FILE) w]
puts $out "# From [file tail $::env(SYNTH_NETLIST_FILES)]: [llength [$block getInsts]] instances, $flops flops"
puts $out [format "# cells %.0f um2 with scan flops, macros %.0f um2, core %.0f um2 at %s%%" \
  $cell_area $macro_area [expr {$width * $height}] $::env(CORE_UTILIZATION)]
puts $out [format "export DIE_AREA = 0 0 %.2f %.2f" $die_w $die_h]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
close $out
puts [format "outline: core %.2f x %.2f um, utilization %.1f%%" $width $height \
  [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
