include = "signoff/gilia_ras.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/gilia_ras/synth/gilia_ras.v"
def = "build/gilia_ras/final/gilia_ras.def"
gds = "build/gilia_ras/final/gilia_ras.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[power]
mode = "func"
workload = "test=workload"
# Five taps per rail on TopMetal1, under the chip's TopMetal2 straps: the
# core centre and the quarter points of its diagonals, each on the nearest
# TopMetal1 wire of its net. Written by scripts/power_taps.py from the
# final DEF; run it again when the outline changes.
sources.VDD = [["TopMetal1", 1497.88, 980.91], ["TopMetal1", 741.88, 496.12], ["TopMetal1", 2178.28, 496.12], ["TopMetal1", 741.88, 1465.69], ["TopMetal1", 2178.28, 1465.69]]
sources.VSS = [["TopMetal1", 1460.08, 980.91], ["TopMetal1", 704.08, 496.12], ["TopMetal1", 2216.08, 496.12], ["TopMetal1", 704.08, 1465.69], ["TopMetal1", 2216.08, 1465.69]]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"
