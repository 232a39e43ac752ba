include = "signoff/gilia_ras8.limits.toml"
name = "gilia_ras8$variant"
# The derivative's patched copy of rtl/ and tb/, written by make ras8-source:
# release 1.2's sources at SLOTS = 8, with the top module named gilia_ras8.
design = "build/gilia_ras8/source/design.json"
# About 142,000 cells against release 1.1's 111,000
patience = 4

# The plain run signs off the full-load workload. The test modes are
# measured as variants with their own name and workload (make power-mbist-ras8,
# make power-shift-ras8), for example
#   -D variant=-mbist -D workload=test=mbist -D window=mbist
[vars]
variant = ""
power_mode = "func"
workload = "test=workload"
window = "load"

[files]
synth = "build/gilia_ras8/synth/gilia_ras8.v"
def = "build/gilia_ras8/final/gilia_ras8.def"
gds = "build/gilia_ras8/final/gilia_ras8.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/gilia_ras8/source/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv", "build/gilia_ras8/source/tb/models/sram_single_port_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["build/gilia_ras8/source/tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv", "build/gilia_ras8/source/tb/models/sram_single_port_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/gilia_ras8/source/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "build/gilia_ras8/source/tb/models/sram_single_port_model.sv"]

[power]
mode = "$power_mode"
workload = "$workload"
# At full load, the window in which every slot searches (specification,
# Clock gating and power). Each test mode prints its own window.
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
# Five taps per rail on TopMetal1, where the chip's TopMetal2 straps of
# each net cross its TopMetal1 straps: near the core centre, at the west
# quarter points of the diagonals and at 0.85 of the core's width on their
# east side (specification, Derivative gilia_ras8, Power grid and taps).
# Written by make ras8-taps (scripts/power_taps.py with the derivative's tap
# points) from its layout, which also checks them (make check-taps).
sources.VDD = [["TopMetal1", 1649.08, 1074.86], ["TopMetal1", 817.48, 538.10], ["TopMetal1", 2783.08, 538.10], ["TopMetal1", 817.48, 1611.62], ["TopMetal1", 2783.08, 1611.62]]
sources.VSS = [["TopMetal1", 1611.28, 1094.86], ["TopMetal1", 779.68, 558.10], ["TopMetal1", 2745.28, 558.10], ["TopMetal1", 779.68, 1631.62], ["TopMetal1", 2745.28, 1631.62]]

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
reason = "handshake data, loaded only with a request toggle and kept until its acknowledge has crossed back; a reset of either domain alone leaves it, since only link_rst_n (both domains in reset) clears it; the destination loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_answer"]
to = ["u_apb_regs.prdata"]
reason = "the core register answer has no reset and changes only when a read is answered; the APB side sends the next read only after it has seen the acknowledge of the last one, and loads the answer on that synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_core_regs.read_answered"]
to = ["u_apb_regs.answer_flag"]
reason = "the core's answer flag, cleared by a core reset at any time; the APB side takes it into one flop and judges it in the next cycle, on the synchronized acknowledge of its read, so the flop has a whole pclk period to settle, and either value it settles to is a correct outcome because the answer's bits do not change"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core_reset_sync.stage2", "u_apb_reset_sync.stage2"]
reason = "link_rst_n, the OR of the two synchronized resets, resets the crossings' toggles and held words only while both domains are in reset; it asserts only when the second domain enters reset, with every flop that reads the crossings in reset, and releases when either domain's reset ends, with every reset flop's data input at its reset value since no word can be sent until a side is out of reset"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "in scan test the bypass drives every reset straight from its pin, and the tester holds both resets steady while it shifts"
