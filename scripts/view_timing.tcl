# Flat timing of the final layout at one corner, as arcs of a block model

foreach name {LIBERTY LAYOUT SPEF SDC ARCS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(LIBERTY) $::env(LAYOUT) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    puts "ERROR: cannot read $file"
    exit 2
  }
}

# layout and parasitics as the sign-off reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x64 256x48 256x32} {
  read_lef $sram_views/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(LAYOUT)
read_spef $::env(SPEF)

# Constraints without set_driving_cell, and with every port delay counted
# from the clock pin's ideal edge. A model's arcs count from the pins, and a
# reference pin would also give an input path the common-path credit of the
# register that it names.
set ::clock_tree_built 1
proc at_mean_arrival {clock} {
  list -clock $clock
}
set source [open $::env(SDC)]
set text [read $source]
close $source
set kept {}
foreach line [split $text "\n"] {
  set bare [string trimleft $line]
  if {[string match "set_driving_cell *" $bare] || [string match "source */sdc.tcl" $bare]} {
    continue
  }
  lappend kept $line
}
set copy [file join [file dirname $::env(ARCS)] [file tail $::env(SDC)].flat]
set out [open $copy w]
puts $out [join $kept "\n"]
close $out
source $copy
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# A load set after the parasitics reaches the timing only once they are read again.
read_spef $::env(SPEF)

set arcs [open $::env(ARCS) w]
proc arc {args} {
  puts $::arcs [join $args "\t"]
}
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}
foreach clock [all_clocks] {
  arc period [get_name $clock] [ns [$clock period]]
}
foreach port [get_ports *] {
  arc port [get_name $port] [get_property $port direction]
}

# clock pins: latency of every register of each clock, rise and fall at the pin
proc latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
          continue
        }
        set source [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $source]}]
        lappend found [list $clock $source $side $time]
      }
      $paths finish
    }
  }
  return $found
}
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  set kind flop
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    set kind macro
  } elseif {[string match "*slgcp*" [get_property $cell ref_name]]} {
    set kind gate
  }
  foreach entry [latencies $pin] {
    lassign $entry clock source side time
    arc latency $clock $source $side $kind [ns $time] [get_full_name $pin]
  }
}

# inputs: the check that each data edge meets at each register, as a
# constraint from the capturing clock's pin edge
proc input_checks {port} {
  set name [get_full_name $port]
  foreach side {max min} {
    foreach edge {rise fall} {
      if {[catch {find_timing_paths -${edge}_from $port -path_delay $side \
             -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint} ends]} {
        puts "FAILED $name $edge $side: $ends $::errorInfo"
        continue
      }
      foreach end $ends {
        if {[$end is_unconstrained]} {
          continue
        }
        set path [$end path]
        set start [$path start_path]
        set clock [$end target_clk]
        set clock_name none
        set edge_time 0
        set clock_arrival 0
        set clock_delay 0
        if {$clock ne "NULL"} {
          set clock_name [get_name $clock]
          set edge_time [[$end target_clk_edge] time]
          set clock_arrival [[$end target_clk_path] arrival]
          set clock_delay [$end target_clk_delay]
        }
        set role [$end check_role]
        set kind [expr {[$end is_path_delay] ? "path_delay" : ([$end is_output_delay] ? "output" : "check")}]
        arc input $name $edge $side $clock_name $role $kind [ns [$start arrival]] [ns [$end data_arrival_time]] \
          [ns [$end data_required_time]] [ns [$end slack]] [ns $edge_time] [ns $clock_arrival] [ns $clock_delay] \
          [get_full_name [$path pin]]
      }
    }
  }
}

# outputs: arrival at the port from each launching clock edge
proc output_arrivals {port} {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        arc output $name $edge $side [ns [$path arrival]] [$path tag]
      }
      $paths finish
    }
  }
}

set clock_pins {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_pins [get_full_name $pin]
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_pins} {
    input_checks $port
  }
}
foreach port [all_outputs] {
  output_arrivals $port
}

puts "worst setup [ns [sta::worst_slack_cmd max]] ns, worst hold [ns [sta::worst_slack_cmd min]] ns"
arc end
close $arcs
file delete $copy
