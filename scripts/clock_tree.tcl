# Clock insertion delay and skew of a built tree, at the corner named by CORNER

set most_insertion_ns 3.0
set most_skew_ns 0.6
# The SRAM clocks are tapped 0.25 ns early and count in the skew above, so
# the flops alone keep to the rest.
set most_flop_skew_ns 0.35
foreach name {CORNER LIBERTY SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
set corner $::env(CORNER)

source [file join [file dirname [info script]] read_layout.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    # The database escapes brackets in names, and the timer does not.
    dict set macros [regsub -all {\\(.)} [$inst getName] {\1}] 0
  }
}

set failed 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set flop_arrivals {}
  set macro_arrivals {}
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL $corner $clock_name: no clock arrival at $name"
      incr failed
      continue
    }
    set instance [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $macros $instance]} {
      lappend macro_arrivals [list $arrival $name]
      dict incr macros $instance
    } else {
      lappend flop_arrivals [list $arrival $name]
    }
  }
  if {[llength $flop_arrivals] == 0} {
    puts "FAIL $corner $clock_name: no flop is clocked"
    incr failed
    continue
  }

  # Insertion is the latest rising arrival at a sink, with the late derate,
  # and skew is that latest less the earliest such arrival. Sinks are the
  # clock pins of the flops and SRAMs that the clock reaches.
  set all [lsort -real -index 0 [concat $flop_arrivals $macro_arrivals]]
  set flops [lsort -real -index 0 $flop_arrivals]
  lassign [lindex $all end] latest latest_pin
  lassign [lindex $all 0] earliest earliest_pin
  set insertion $latest
  set skew [expr {$latest - $earliest}]
  set flop_skew [expr {[lindex $flops end 0] - [lindex $flops 0 0]}]

  puts [format "%s %s: %d flops, %d SRAM clock pins, parasitics %s" $corner $clock_name \
    [llength $flop_arrivals] [llength $macro_arrivals] $parasitics]
  puts [format "  latest   %.3f ns at %s" $latest $latest_pin]
  puts [format "  earliest %.3f ns at %s" $earliest $earliest_pin]
  puts [format "  flops from %.3f to %.3f ns" [lindex $flops 0 0] [lindex $flops end 0]]
  if {[llength $macro_arrivals] > 0} {
    set sorted [lsort -real -index 0 $macro_arrivals]
    puts [format "  SRAMs from %.3f to %.3f ns" [lindex $sorted 0 0] [lindex $sorted end 0]]
  }
  puts [format "FIGURE clock_insertion_%s_%s_ns %.3f" $clock_name $corner $insertion]
  puts [format "FIGURE clock_skew_%s_%s_ns %.3f" $clock_name $corner $skew]
  puts [format "FIGURE flop_skew_%s_%s_ns %.3f" $clock_name $corner $flop_skew]

  if {$insertion > $most_insertion_ns} {
    puts [format "FAIL %s %s: insertion %.3f ns, more than %.2f ns" $corner $clock_name $insertion $most_insertion_ns]
    incr failed
  }
  if {$skew > $most_skew_ns} {
    puts [format "FAIL %s %s: skew %.3f ns, more than %.2f ns" $corner $clock_name $skew $most_skew_ns]
    incr failed
  }
  if {$flop_skew > $most_flop_skew_ns} {
    puts [format "FAIL %s %s: flop skew %.3f ns, more than %.2f ns" $corner $clock_name $flop_skew $most_flop_skew_ns]
    incr failed
  }
}

# Every SRAM must be a sink of some clock.
dict for {instance sinks} $macros {
  if {$sinks == 0} {
    puts "FAIL $corner: no clock reaches SRAM $instance"
    incr failed
  }
}

if {$failed > 0} {
  puts "FAIL $corner: $failed clock tree checks"
  exit 1
}
puts [format "PASS %s: insertion at most %.2f ns, skew at most %.2f ns and flop skew at most %.2f ns on every clock" \
  $corner $most_insertion_ns $most_skew_ns $most_flop_skew_ns]
