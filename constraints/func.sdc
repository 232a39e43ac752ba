# Gilia-RAS functional mode

# core clock
create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.19 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# test controls
# test_mode is tied low on the board outside scan test. It is held in the
# layout flow too: left free it only adds paths through the reset bypass
# and the clock gates' test pins that exist in no mode.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in functional use. The layout flow sets TEST_PINS_FREE
# so that it times and repairs the shift paths as well.
if {![info exists ::env(TEST_PINS_FREE)]} {
  # scan_en is tied low on the board outside scan test
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers, so the
# neighbours see the block as if its clock had no insertion delay.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# fault records, west
set_input_delay {*}$core_clock -max 2.8 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$core_clock -max 2.8 [get_ports rec_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports rec_ready]

# results, east
set_input_delay {*}$core_clock -max 2.5 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 2.5 [get_ports {res_valid res_data[*] res_last}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {res_valid res_data[*] res_last}]

# APB, north
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# MBIST status, north
set_output_delay {*}$core_clock -max 2.5 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {bist_done bist_fail}]

# scan ports, north; chains 0 to 14 shift on clk and chain 15 on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 2.5 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 2.5 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 2.5 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 2.5 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[15]}]
set_input_delay {*}$core_clock -max 2.5 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {test_mode scan_en}]

if {[info exists ::env(TEST_PINS_FREE)]} {
  # Layout flow only: scan_en switches in shift mode alone, where both
  # clocks run at 40 ns, so its setup is timed over six core periods and
  # repair spends nothing on paths that no mode has at 6.25 ns. Hold stays
  # at the launch edge, so shift paths still get their hold repair.
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  set_multicycle_path -hold 5 -from [get_ports scan_en]
}

# asynchronous inputs
# rst_n, presetn and bist_start each enter through a two-stage synchronizer,
# so only their delay to the first stage is bounded, by one core period, and
# they have no hold check.
set asynchronous_inputs [get_ports {rst_n presetn bist_start}]
set_input_delay -clock clk -max 2.5 [get_ports {rst_n bist_start}]
set_input_delay -clock clk -min 0.0 [get_ports {rst_n bist_start}]
set_input_delay -clock pclk -max 2.5 [get_ports presetn]
set_input_delay -clock pclk -min 0.0 [get_ports presetn]
# bound of an asynchronous input: the synchronizer takes it in any cycle
set_max_delay 6.25 -ignore_clock_latency -from $asynchronous_inputs
# no hold check on an asynchronous input, whose edge falls anywhere in the cycle
set_false_path -hold -from $asynchronous_inputs

# clock domain crossings
# APB settings reach the core, and status returns, through handshake
# synchronizers. The data held on either side stays stable for the whole
# handshake, so the path is bounded by one core period instead of a cycle
# relation between two unrelated clocks.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# same bound for status from the core to the APB registers
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# no hold relation between asynchronous clocks, toward the core
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation between asynchronous clocks, toward the APB registers
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
