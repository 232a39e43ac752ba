include = "signoff/gilia_ras.limits.toml"
name = "gilia_ras_eco1$variant"
# The ECO's patched copy of rtl/ and tb/, written by make eco1-source.
design = "build/gilia_ras_eco1/source/design.json"
patience = 3

# The plain run signs off the full-load workload. The test modes are
# measured as variants with their own name and workload (make power-mbist-eco1,
# make power-shift-eco1), for example
#   -D variant=-mbist -D workload=test=mbist -D window=mbist
[vars]
variant = ""
power_mode = "func"
workload = "test=workload"
window = "load"

[files]
synth = "build/gilia_ras_eco1/synth/gilia_ras.v"
def = "build/gilia_ras_eco1/final/gilia_ras.def"
gds = "build/gilia_ras_eco1/final/gilia_ras.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/gilia_ras_eco1/source/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "build/gilia_ras_eco1/source/tb/models/sram_single_port_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["build/gilia_ras_eco1/source/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv", "build/gilia_ras_eco1/source/tb/models/sram_single_port_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/gilia_ras_eco1/source/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "build/gilia_ras_eco1/source/tb/models/sram_single_port_model.sv"]

[power]
mode = "$power_mode"
workload = "$workload"
# At full load, the window in which every slot searches (specification,
# Clock gating and power). Each test mode prints its own window.
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
# Five taps per rail on TopMetal1, where the chip's TopMetal2 straps of
# each net cross its TopMetal1 straps: near the core centre and the quarter
# points of its diagonals. VDD and VSS straps lie at different heights.
# Written by scripts/power_taps.py from the final DEF, which also checks
# them (make check-taps); run it again when the outline or grid changes.
sources.VDD = [["TopMetal1", 1497.88, 970.91], ["TopMetal1", 741.88, 486.12], ["TopMetal1", 2178.28, 486.12], ["TopMetal1", 741.88, 1455.69], ["TopMetal1", 2178.28, 1455.69]]
sources.VSS = [["TopMetal1", 1460.08, 990.91], ["TopMetal1", 704.08, 506.12], ["TopMetal1", 2216.08, 506.12], ["TopMetal1", 704.08, 1475.69], ["TopMetal1", 2216.08, 1475.69]]

# ECO 1 starts from release 1.1's final layout. Ports, pins, outline, the
# clock tree and every placed cell stay as they were. The cells listed
# under except are the ones that drive nothing once the changed endpoints
# take their new logic, and are removed. The list is the ECO plan's
# (scripts/eco_plan.py), which fails the ECO stage if the two differ.
[frozen]
start = "build/gilia_ras/final/gilia_ras.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the logic of the two MBIST groups left dead by the ECO's new cones, removed with it"
except = [
  "_10721_",
  "_11007_",
  "_11008_",
  "_11019_",
  "_11206_",
  "_11207_",
  "_11208_",
  "_12985_",
  "_14161_",
  "_15295_",
  "g_slot\\[0\\].u_slot.u_stack._207_",
  "g_slot\\[0\\].u_slot.u_stack._208_",
  "g_slot\\[0\\].u_slot.u_stack._209_",
  "g_slot\\[1\\].u_slot.u_stack._159_",
  "g_slot\\[1\\].u_slot.u_stack._160_",
  "g_slot\\[1\\].u_slot.u_stack._161_",
  "g_slot\\[2\\].u_slot.u_stack._155_",
  "g_slot\\[2\\].u_slot.u_stack._157_",
  "g_slot\\[3\\].u_slot.u_stack._203_",
  "g_slot\\[3\\].u_slot.u_stack._204_",
  "g_slot\\[3\\].u_slot.u_stack._205_",
  "g_slot\\[3\\].u_slot.u_stack._206_",
  "g_slot\\[4\\].u_slot.u_stack._158_",
  "g_slot\\[4\\].u_slot.u_stack._160_",
  "g_slot\\[4\\].u_slot.u_stack._161_",
  "g_slot\\[4\\].u_slot.u_stack._162_",
  "g_slot\\[5\\].u_slot.u_stack._157_",
  "g_slot\\[5\\].u_slot.u_stack._158_",
  "load_slew34934",
  "load_slew34935",
  "load_slew35081",
  "load_slew35083",
  "load_slew35098",
  "rebuffer10318",
  "rebuffer10319",
  "rebuffer10320",
  "rebuffer10321",
  "rebuffer10323",
  "rebuffer10324",
  "rebuffer10369",
  "rebuffer11136",
  "rebuffer13259",
  "rebuffer13260",
  "rebuffer13280",
  "rebuffer13293",
  "rebuffer13307",
  "rebuffer13386",
  "rebuffer13387",
  "rebuffer24071",
  "rebuffer24223",
  "rebuffer24272",
  "rebuffer24273",
  "rebuffer24274",
  "rebuffer24416",
  "rebuffer26013",
  "rebuffer26014",
  "rebuffer26015",
  "rebuffer27342",
  "rebuffer27847",
  "rebuffer27848",
  "rebuffer27849",
  "rebuffer28124",
  "rebuffer42963",
  "rebuffer42964",
  "rebuffer43173",
  "rebuffer43175",
  "rebuffer43176",
  "rebuffer43307",
  "rebuffer43308",
  "rebuffer43309",
  "rebuffer43350",
  "rebuffer43368",
  "rebuffer43369",
  "rebuffer43378",
  "rebuffer43379",
  "rebuffer43385",
  "rebuffer43386",
  "rebuffer43393",
  "rebuffer46858",
  "rebuffer46897",
  "rebuffer47013",
  "rebuffer47858",
  "rebuffer63153",
  "remap40750",
  "remap40757",
  "remap40931",
  "remap46248",
  "remap46249",
  "remap46278",
  "remap46279",
  "remap46280",
  "remap46281",
  "remap46282",
  "remap46296",
  "remap46297",
  "remap46307",
  "remap46308",
  "remap46309",
  "remap46310",
  "remap46313",
  "remap46314",
  "remap46340",
  "remap46341",
  "remap46386",
  "u_core_regs._605_",
  "u_core_regs._606_",
  "u_core_regs._608_",
  "u_fail_store.g_bank\\[0\\].u_bank._153_",
  "u_fail_store.g_bank\\[0\\].u_bank.u_sram._295_",
  "u_fail_store.g_bank\\[0\\].u_bank.u_sram._296_",
  "u_fail_store.g_bank\\[0\\].u_bank.u_sram._297_",
  "u_fail_store.g_bank\\[1\\].u_bank._161_",
  "u_fail_store.g_bank\\[1\\].u_bank.u_sram._298_",
  "u_fail_store.g_bank\\[1\\].u_bank.u_sram._299_",
  "u_fail_store.g_bank\\[1\\].u_bank.u_sram._300_",
  "u_fail_store.g_bank\\[2\\].u_bank._160_",
  "u_fail_store.g_bank\\[2\\].u_bank.u_sram._295_",
  "u_fail_store.g_bank\\[2\\].u_bank.u_sram._296_",
  "u_fail_store.g_bank\\[2\\].u_bank.u_sram._297_",
  "u_fail_store.g_bank\\[3\\].u_bank._161_",
  "u_fail_store.g_bank\\[3\\].u_bank._162_",
  "u_fail_store.g_bank\\[3\\].u_bank._163_",
  "u_fail_store.g_bank\\[3\\].u_bank.u_sram._289_",
  "u_fail_store.g_bank\\[3\\].u_bank.u_sram._290_",
  "u_fail_store.g_bank\\[3\\].u_bank.u_sram._291_",
  "u_fail_store.g_bank\\[4\\].u_bank._159_",
  "u_fail_store.g_bank\\[4\\].u_bank.u_sram._294_",
  "u_fail_store.g_bank\\[4\\].u_bank.u_sram._295_",
  "u_fail_store.g_bank\\[4\\].u_bank.u_sram._296_",
  "u_fail_store.g_bank\\[5\\].u_bank._164_",
  "u_fail_store.g_bank\\[5\\].u_bank.u_sram._295_",
  "u_fail_store.g_bank\\[5\\].u_bank.u_sram._296_",
  "u_fail_store.g_bank\\[5\\].u_bank.u_sram._297_",
  "u_fail_store.g_bank\\[6\\].u_bank._154_",
  "u_fail_store.g_bank\\[6\\].u_bank.u_sram._293_",
  "u_fail_store.g_bank\\[6\\].u_bank.u_sram._294_",
  "u_fail_store.g_bank\\[6\\].u_bank.u_sram._295_",
  "u_fail_store.g_bank\\[7\\].u_bank._156_",
  "u_fail_store.g_bank\\[7\\].u_bank.u_sram._311_",
  "u_fail_store.g_bank\\[7\\].u_bank.u_sram._312_",
  "u_mbist._177_",
  "u_mbist._180_",
  "u_mbist._181_",
  "u_mbist._182_",
  "u_mbist._183_",
  "u_mbist._184_",
  "u_mbist._185_",
  "u_mbist._186_",
  "u_mbist._187_",
  "u_mbist._188_",
  "u_mbist._189_",
  "u_mbist._190_",
  "u_mbist._192_",
  "u_mbist._193_",
  "u_mbist._194_",
  "u_mbist._195_",
  "u_mbist._196_",
  "u_mbist._197_",
  "u_mbist._198_",
  "u_mbist._199_",
  "u_mbist._200_",
  "u_mbist._201_",
  "u_mbist._202_",
  "u_mbist._203_",
  "u_mbist._204_",
  "u_mbist._205_",
  "u_mbist._206_",
  "u_mbist._207_",
  "u_mbist._208_",
  "u_mbist._211_",
  "u_mbist._212_",
  "u_mbist._220_",
  "u_mbist._222_",
  "u_mbist._225_",
  "u_mbist._226_",
  "u_mbist._227_",
  "u_mbist._233_",
  "u_mbist._234_",
  "u_mbist._235_",
  "u_mbist._236_",
  "u_mbist._237_",
  "u_mbist._238_",
  "u_mbist._239_",
  "u_mbist._240_",
  "u_mbist._241_",
  "u_mbist._242_",
  "u_mbist._244_",
  "u_mbist._245_",
  "u_mbist._247_",
  "u_mbist._248_",
  "u_mbist._249_",
  "u_mbist._250_",
  "u_mbist._251_",
  "u_mbist._252_",
  "u_mbist._254_",
  "u_mbist._255_",
  "u_mbist._257_",
  "u_mbist._258_",
  "u_mbist._262_",
  "u_mbist._263_",
  "u_mbist._264_",
  "u_mbist._265_",
  "u_mbist._269_",
  "u_mbist._270_",
  "u_mbist._271_",
  "u_result_buffer.u_buffer._212_",
  "u_result_buffer.u_buffer._213_",
  "u_result_buffer.u_buffer._214_",
  "u_scheduler.g_slot\\[1\\].u_tracker._470_",
  "u_scheduler.g_slot\\[3\\].u_tracker._384_",
  "u_scheduler.g_slot\\[3\\].u_tracker._713_",
  "u_scheduler.g_slot\\[3\\].u_tracker._714_",
  "u_scheduler.u_context_table.u_sram._228_",
  "u_scheduler.u_context_table.u_sram._229_",
  "u_scheduler.u_context_table.u_sram._230_",
]

# Goals of the ECO, set from its plan before the signed-off run: 218 cells
# in the new cones, 215 removed, 443 nets of the layout and 218 new ones
# touched. The trial runs of the stage (runs eco1-01 to eco1-07) showed
# that the new nets, which reach the memories and unit gates across the
# die, take 119 to 157 buffers from the design-rule repair, so up to 182
# buffers are allowed on top of the cones. No cell of the release moves.
# The router may reroute neighbours of the touched nets as well.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 215

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 900

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

[decks]
# The kit's extra rules run on one core and took over half an hour on this
# die without finishing; the main rules run in full. A release leaves the
# extra rules out at this size as well.
extra_rules = false

[[allow]]
what = "unread_input"
names = ["pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]", "rec_data[0]", "rec_data[1]", "rec_data[2]", "rec_data[3]", "rec_data[4]", "rec_data[5]", "rec_data[6]", "rec_data[7]", "rec_data[8]", "rec_data[9]", "rec_data[10]", "rec_data[11]", "rec_data[12]", "rec_data[13]", "rec_data[14]", "rec_data[15]", "rec_data[16]", "rec_data[17]", "rec_data[18]", "rec_data[19]"]
reason = "record bits 19:0 are reserved and ignored by the specification, and no APB register has a bit above 7"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
to = ["u_mbist.u_start_sync.stage1"]
reason = "an outside pin, asynchronous to clk, through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_command_crossing.acknowledge", "u_command_crossing.request", "u_event_crossing.acknowledge", "u_event_crossing.request", "u_read_crossing.acknowledge", "u_read_crossing.request"]
reason = "request and acknowledge toggles of the three handshakes between clk and pclk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the core reset pin, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "the APB reset pin, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_regs.core_alive"]
reason = "the core's in-reset flag, cleared by the core reset at once and read in the pclk domain through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_read_crossing.held_data", "u_event_crossing.held_data", "u_command_crossing.held_data"]
to = ["u_read_crossing.destination_data", "u_event_crossing.destination_data", "u_command_crossing.destination_data"]
reason = "handshake data held stable while its request toggle crosses; the destination loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_answer"]
to = ["u_apb_regs.prdata", "u_apb_regs.pslverr"]
reason = "the core register answer is held until its acknowledge toggle has crossed, and the APB side loads it on the synchronized toggle"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "in scan test the bypass drives every reset straight from its pin, and the tester holds both resets steady while it shifts"
