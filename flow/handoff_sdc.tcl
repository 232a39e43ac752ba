# Constraints of one mode, written out against the final layout
# The mode's SDC is read at both sign-off corners on the extracted layout,
# so that each port's reference register is the one nearest the mean clock
# arrival at either corner, and written back as plain SDC.

foreach name {SLOW_LIBERTY FAST_LIBERTY LAYOUT SLOW_SPEF FAST_SPEF SDC CONSTRAINTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}

# The layout flow's setting frees scan_en in the functional mode, which the
# chip ties low outside scan test.
unset -nocomplain ::env(TEST_PINS_FREE)

define_corners slow fast
foreach liberty $::env(SLOW_LIBERTY) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(FAST_LIBERTY) {
  read_liberty -corner fast $liberty
}
read_db $::env(LAYOUT)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# port delays count from the mean arrival at the registers once a tree is built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set written $::env(CONSTRAINTS).tmp
write_sdc -digits 4 $written

# The writer names the slow library in each set_driving_cell. Left in, the
# file can't be read in a session that has loaded another corner only.
set in [open $written]
set out [open $::env(CONSTRAINTS) w]
while {[gets $in line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $out $line
}
close $in
close $out
file delete $written
