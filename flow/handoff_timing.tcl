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

# mean register clock arrival, for the integration notes
foreach clock {clk pclk} {
  puts [format "handoff %s: mean %s arrival at the registers %.3f ns" $library $clock [mean_clock_arrival $clock]]
}

# Clock arrival at the registers behind each group of ports, midway
# between early and late as the port budgets take it. The neighbours clock
# their own port registers against these.
proc port_register_arrival {clock ports} {
  set clock_pins {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach end $ends {
      foreach pin [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock==1"] {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }
  set times {}
  dict for {name pin} $clock_pins {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  if {[llength $times] == 0 || [llength $times] != [dict size $clock_pins]} {
    error "port registers of $ports: [llength $times] of [dict size $clock_pins] clock pins have a $clock arrival"
  }
  set times [lsort -real $times]
  list [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

foreach {group clock ports} {
  rec clk {rec_valid rec_data[*] rec_ready}
  res clk {res_valid res_data[*] res_last res_ready}
  APB pclk {psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr irq}
} {
  lassign [port_register_arrival $clock $ports] count least mean most
  puts [format "handoff %s: %s arrival at the %d %s port registers %.3f ns mean, %.3f to %.3f ns" \
    $library $clock $count $group $mean $least $most]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name $library -cell_name gilia_ras $::env(MODEL)
