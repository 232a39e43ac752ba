# Picture of a layout for the README and the run records.
# Run in openroad with DEF (the layout) and PICTURE (the PNG to write).
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x64 256x48 256x32} {
  read_lef $sram_lefs/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(DEF)

save_image -resolution 3.0 $::env(PICTURE)
