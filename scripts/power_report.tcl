# Power of a layout under the activity of one simulation window

foreach name {LIBERTY SDC SAIF SCOPE POWER_JSON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
set least_annotated_pct 95.0

source [file join [file dirname [info script]] read_layout.tcl]

# The layout has its clock tree, so the clock pins take the tree's slews and
# not those of an ideal clock.
set_propagated_clock [all_clocks]
read_saif -scope $::env(SCOPE) $::env(SAIF)

# share of pins with activity from the file
set annotation $::env(POWER_JSON).annotation
report_activity_annotation > $annotation
set annotated ""
set unannotated ""
set in [open $annotation]
foreach line [split [read $in] \n] {
  if {[regexp {^saif\s+(\d+)} $line -> count]} {
    set annotated $count
  } elseif {[regexp {^unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  }
}
close $in
if {$annotated eq "" || $unannotated eq ""} {
  puts "ERROR: no annotation counts in $annotation"
  exit 2
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "activity on %d of %d pins (%.2f%%), parasitics %s" $annotated \
  [expr {$annotated + $unannotated}] $annotated_pct $parasitics]
if {$annotated_pct < $least_annotated_pct} {
  puts [format "FAIL activity on %.2f%% of the pins, less than %.0f%%" $annotated_pct $least_annotated_pct]
  exit 1
}

report_power -digits 4
report_power -digits 4 -format json > $::env(POWER_JSON)
