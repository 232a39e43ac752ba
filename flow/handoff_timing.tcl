# Liberty model of the final layout at one corner
# Only this corner's libraries and SPEF are loaded, because a second corner
# in the session gives the fast model the slow corner's clock-to-output.

foreach name {LIBERTY LAYOUT SPEF SDC MODEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}

# library named after the file, such as gilia_ras_shift_slow
set library [file rootname [file tail $::env(MODEL)]]

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(LAYOUT)
read_spef $::env(SPEF)

# port delays count from the mean arrival at the registers once a tree is built
set ::clock_tree_built 1

# The model's arcs start at the pins, because the chip's timing puts its
# own driver in front of each one. A driving cell left in the constraints
# would be counted into every arc, clock pins included, so its lines are
# dropped from the copy that this session reads.
set source [open $::env(SDC)]
set constraints [open $::env(MODEL).sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints
read_sdc $::env(MODEL).sdc
file delete $::env(MODEL).sdc
set_propagated_clock [all_clocks]

# Mean register clock arrival without the driving cells. The integration
# notes take their arrivals from flow/handoff_arrivals.tcl, which keeps them.
foreach clock {clk pclk} {
  puts [format "handoff %s: mean %s arrival at the registers %.3f ns" $library $clock [mean_clock_arrival $clock]]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set cell gilia_ras
if {[info exists ::env(DESIGN_NAME)] && $::env(DESIGN_NAME) ne ""} {
  set cell $::env(DESIGN_NAME)
}
write_timing_model -library_name $library -cell_name $cell $::env(MODEL)
