# SRAM capture flops beside their A_DOUT pins.
# Global placement draws a capture flop toward the logic that reads it,
# up to 700 um from its SRAM, and the read path has no time for the wire.
# Each flop goes to its pin, just past the macro's keep-out on the pin
# side, with the repeaters in between taken out; legalization then packs
# the flops of one macro into the first rows.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(20.0 * $dbu)}]

proc ::capture_flop {net repeaters_name} {
  # The one flop behind a net and the repeaters on the way, or NULL
  upvar 1 $repeaters_name repeaters
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1} {
      return NULL
    }
    set inst [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbp* $master] && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
      return [lindex $loads 0]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return NULL
    }
    lappend repeaters $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set moved 0
foreach macro $macros {
  set box [$macro getBBox]
  # R0 macros have their pins on the bottom edge, MX macros on the top.
  set pins_down [expr {[$macro getOrient] eq "R0"}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set repeaters {}
    set flop_input [::capture_flop $net repeaters]
    if {$flop_input eq "NULL"} continue

    # Repeaters in pairs of inverters or buffers only; an odd count keeps its chain.
    set inverters [llength [lsearch -all [lmap inst $repeaters { [$inst getMaster] getName }] sg13g2_inv_*]]
    if {$inverters % 2} continue
    foreach inst $repeaters {
      set output [lindex [lmap pin [$inst getITerms] { expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]} }] 0]
      odb::dbInst_destroy $inst
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    if {[$flop_input getNet] ne $net} {
      $flop_input disconnect
      $flop_input connect $net
    }

    set flop [$flop_input getInst]
    set pin_box [$iterm getBBox]
    set width [[$flop getMaster] getWidth]
    set height [[$flop getMaster] getHeight]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
    set y [expr {$pins_down ? [$box yMin] - $halo - $height : [$box yMax] + $halo}]
    $flop setLocation $x $y
    incr moved
  }
}
utl::info FLW 913 "$moved SRAM capture flops moved beside their pins"
