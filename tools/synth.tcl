# Synthesis of a Gilia-RAS level with gatesyn.
# Usage: gatesyn tools/synth.tcl RTL_DIR OUT_DIR TOP

lassign $argv rtl_dir out_dir top
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# libraries, standard cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {256x64 256x48 256x32} {
  read_liberty $sram_views/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# The technology LEF gives wire estimates. Without it the library's wire
# load model is used, which more than doubles a block of this size.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Scan flops are put in by the layout flow after the floorplan. The plain
# latch-based gate and probe cells are never wanted.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

read_rtl -top $top [lsort [glob $rtl_dir/*.sv]]
set_thread_count 8

# Keep registers by name. Constant and duplicate registers stay, so that
# the sign-off RTL check can follow the register list.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their names in the flat netlist, which the floorplan uses to
# find each slot's cells.
set_keep_hierarchy -all -min_size 400 -across

# Enabled registers go behind the scan-ready clock gate.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist -flat -paths $out_dir/$top.v

report_cell_usage -flat
report_design_area
report_checks -path_count 20
