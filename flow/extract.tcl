# Parasitics of a routed layout as the sign-off reads them: DEF in, SPEF out
# The layout is read afresh from its DEF and the LEFs, so that the cuts
# keep the technology LEF's resistance, and extracted with the platform's
# rules. The sign-off reads the same nominal extraction at the slow corner
# with 1.12 times the capacitance and at the fast corner with 0.88 times,
# which its SPEF headers state. The corner files here do the same.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(EXTRACT_DIR)/nominal.spef
write_spef $nominal

# corner files by the capacitance unit
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in [open $nominal]
  set out [open $::env(EXTRACT_DIR)/$corner.spef w]
  set replaced 0
  while {[gets $in line] >= 0} {
    if {!$replaced && [regexp {^\*C_UNIT 1 PF$} $line]} {
      set line "*C_UNIT $scale PF"
      set replaced 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$replaced} {
    error "extract: no '*C_UNIT 1 PF' line in $nominal"
  }
}
