# Power of every instance under the activity of one simulation window

foreach name {LIBERTY SDC SAIF SCOPE GROUP_JSON INSTANCE_JSON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}

source [file join [file dirname [info script]] read_layout.tcl]

# The layout has its clock tree, so the clock pins take the tree's slews and
# not those of an ideal clock.
set_propagated_clock [all_clocks]
read_saif -scope $::env(SCOPE) $::env(SAIF)
puts "parasitics $parasitics"

report_power -digits 4 -format json > $::env(GROUP_JSON)
report_power -instances [get_cells *] -digits 6 -format json > $::env(INSTANCE_JSON)
