# Layout of gilia_ras for the checks: LAYOUT, and LIBERTY, SDC and SPEF if set

if {![info exists ::env(LAYOUT)] || $::env(LAYOUT) eq ""} {
  puts "ERROR: LAYOUT is not set"
  exit 2
}
set layout $::env(LAYOUT)
if {![file readable $layout]} {
  puts "ERROR: cannot read '$layout'"
  exit 2
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

if {[info exists ::env(LIBERTY)]} {
  foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
  }
}

switch -- [file extension $layout] {
  .odb {
    read_db $layout
  }
  .def {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach size {256x64 256x48 256x32} {
      read_lef $sram_views/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    }
    read_def $layout
  }
  default {
    puts "ERROR: $layout is neither a database (.odb) nor a DEF"
    exit 2
  }
}

if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
  read_sdc $::env(SDC)
}

# Without SPEF the wires are estimated from the placement.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "SPEF [file tail $::env(SPEF)]"
} elseif {[info exists ::env(LIBERTY)]} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
