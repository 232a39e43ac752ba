# Clock arrival at the port registers, timed as the sign-off times the block

foreach name {LIBERTY LAYOUT SPEF SDC CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR: $name is not set"
    exit 2
  }
}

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

# The constraints as they stand, driving cells included, so that the
# arrivals are those that the port budgets count from in the sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# A load set after the parasitics reaches the timing only once they are read again.
read_spef $::env(SPEF)

set corner $::env(CORNER)
foreach clock {clk pclk} {
  puts [format "arrivals %s: mean %s arrival at the registers %.3f ns" $corner $clock [mean_clock_arrival $clock]]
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
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $found $clock]} {
      lappend times [sta::time_sta_ui [lindex [dict get $found $clock] 1]]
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
  puts [format "arrivals %s: %s arrival at the %d %s port registers %.3f ns mean, %.3f to %.3f ns" \
    $corner $clock $count $group $mean $least $most]
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
