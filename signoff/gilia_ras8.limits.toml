# Gilia-RAS eight-slot derivative limits, from the block's requirements

kind = "block"
kit = "ihp-sg13g2"

# Eight solver slots and 18 SRAMs. Scaled from the six-slot synthesis
# (about 110,900 cells, of which about 14,900 in each slot), the planned
# size is about 141,000 cells. This ceiling is twice that, since synthesis
# settings alone move the count by half.
cells = 282000

[limits]
# 2% of each rail at 1.25 times the full-load workload's power. Static drop
# scales with current, so the bar at the workload's own power is 2 / 1.25.
ir_drop_pct = 1.6

[routing]
# Signals on Metal1 to Metal5. The grid uses Metal5 and TopMetal1.
# TopMetal2 belongs to the chip.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Crossings and asynchronous inputs are bounded by one core period.
max_delay_ns = 6.25

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

# Any other clock is held to the core clock.
[[timing.clock]]
name = "*"
optional = true
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

# Fault records from the fail-capture block, west edge
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

# Results to the host-link block, east edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# APB, north edge
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan, north edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every other port, and every port in the modes not named above
[[timing.port]]
name = "*"
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_2"
load_ff = 20

# Throughput: a typical die every 80 cycles at 8 slots, scaling with the
# slot count, from the sustained full-load run of the testbench.
[[goal]]
figure = "die_interval_at_8_slots"
value = "bench_die_interval_cycles * bench_slots / 8"
max = 80

# The derivative is defined by its slot count.
[[goal]]
figure = "bench_slots"
min = 8
max = 8

# Outline, fixed at RTL freeze: a 3:2 rectangle at 62% starting utilization,
# which gave a die of 3,238.56 x 2,169.72 um.
[[goal]]
figure = "die_area_um2"
min = 7010000
max = 7040000

[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 1.485
max = 1.515
