# Routing congestion of the clock-tree placement, for review R12
# Run in openroad with DEF (the placed design after the clock tree), PICTURE
# (the PNG to write) and FASTROUTE (the flow's layer adjustments). The open
# global router routes the placement again with the flow's capacities, and
# the picture shows the use of each routing cell over its capacity, with the
# macros and without wires or cells.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {256x64 256x48 256x32} {
  read_lef $sram_lefs/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(DEF)

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $::env(FASTROUTE)
global_route -allow_congestion -verbose

# Display controls take effect through save_image alone without the GUI.
save_image -resolution 3.0 \
  -display_option {{Nets/*} false} \
  -display_option {{Instances/StdCells/*} false} \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(PICTURE)
