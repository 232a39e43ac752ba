# Scan flops in place of the plain ones, before the power grid is built.
# Every flop gets its scan twin with the same name, nets and fence. The
# scan input is looped to the flop's own output until the chains are
# stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(dfrbpq?_\d)$} [[$inst getMaster] getName] -> kind]} {
    lappend flops $inst $kind
  }
}

foreach {inst kind} $flops {
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster sg13g2_s$kind] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  if {![dict exists $nets Q]} {
    set loop [odb::dbNet_create $block "${name}_scan_loop"]
    [$twin findITerm Q] connect $loop
    dict set nets Q $loop
  }
  [$twin findITerm SCD] connect [dict get $nets Q]
  [$twin findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $twin
  }
}
utl::info FLW 902 "scan: [expr {[llength $flops] / 2}] flops replaced by their scan twins"

# Clock gates that synthesis inferred have their test enable tied low;
# test_mode opens them in scan test, like the gates of the unit wrappers.
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? $inst : ""}
}] ?*]
set opened 0
foreach inst $gates {
  set enable [$inst findITerm SCE]
  set driver [[$enable getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} continue
  set tie [$driver getInst]
  set tie_net [$enable getNet]
  $enable disconnect
  $enable connect $test_mode
  incr opened
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
utl::info FLW 903 "scan: $opened inferred clock gates opened by test_mode"
