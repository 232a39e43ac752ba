# Before repair_design: SRAM capture flops to their pins, then the trees
# of the die-wide control nets
set hooks [file dirname [info script]]
source [file join $hooks capture_flops.tcl]
source [file join $hooks control_trees.tcl]
