# Power grid: Metal1 rails, Metal5 and TopMetal1 straps

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# Metal5 runs the same way as the rails, so the rails join the grid through
# stacked vias to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps spread the current of the tapped TopMetal1 straps to the
# others. They join the TopMetal1 straps of the core grid but are defined
# apart from it, because pdngen takes Metal5 in the grid of the rails for
# the rails' next layer and fails to repair the channels (PDN-0179). The
# pitch is 26 rows. A strap sits 0.9 um above a row edge, over the rail
# there and the via stacks that join that rail to TopMetal1, so the rail
# must be of the strap's own net. The VDD straps lie over even rails, so
# a pitch must be an even number of rows whose half is odd, or the VSS
# straps short to VDD stacks (at 12 and 13 rows they did, 1,530 and 1,401
# shorts). A configuration may set another such pitch (SPREAD_PITCH), and
# move the straps by an even number of rows (SPREAD_OFFSET).
set spread_pitch 98.28
set spread_offset 23.57
foreach {name variable} {SPREAD_PITCH spread_pitch SPREAD_OFFSET spread_offset} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
  }
}
define_pdn_grid -name spread -voltage_domains CORE
add_pdn_stripe -grid spread -layer Metal5 -width 2.0 -pitch $spread_pitch -offset $spread_offset
add_pdn_connect -grid spread -layers {Metal5 TopMetal1}

# SRAMs
# Their supply pins are upright Metal4 bars, which only horizontal Metal5
# straps can cross. A 20 um pitch puts a VDD strap across every VDD! bar.
# The offset keeps strap edges off the ends of the bars, where no via
# fits, and the narrow halo lets the first rail beside a macro keep its
# vias.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} -halo 1.5 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
