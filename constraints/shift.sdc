# Gilia-RAS scan shift mode

# clocks, both from the tester at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.19 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# test controls
# test_mode is held high for the whole scan test: it opens every clock gate
# and lets rst_n and presetn drive the resets without their synchronizers
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# scan, north; chains 0 to 14 shift on clk and chain 15 on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 9.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 9.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 9.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 9.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[15]}]
set_input_delay {*}$core_clock -max 9.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# functional ports, held to the default budget in this mode
set core_inputs [get_ports {rec_valid rec_data[*] res_ready rst_n}]
set core_outputs [get_ports {rec_ready res_valid res_data[*] res_last bist_done bist_fail}]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] presetn}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay {*}$core_clock -max 2.5 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 2.5 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
# bist_start is asynchronous in every mode and enters through its
# synchronizer, so it keeps the functional bound of one core period and has
# no hold check
set_input_delay -clock clk -max 2.5 [get_ports bist_start]
set_input_delay -clock clk -min 0.0 [get_ports bist_start]
# bound of an asynchronous input: the synchronizer takes it in any cycle
set_max_delay 6.25 -ignore_clock_latency -from [get_ports bist_start]
# no hold check on an asynchronous input, whose edge falls anywhere in the cycle
set_false_path -hold -from [get_ports bist_start]
set_input_delay {*}$apb_clock -max 2.5 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 2.5 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# clock domain crossings
# No chain crosses between clk and pclk. The functional crossings still
# exist in the netlist and keep the functional bound of one core period,
# between registers only: scan_en reaches the flops of both clocks from
# one tester pin, and both clocks come from that tester in step, so it is
# timed at 40 ns against each.
# bound on the handshakes toward the core, register to register
set_max_delay 6.25 -ignore_clock_latency -from [all_registers -clock pclk] -to [all_registers -clock clk]
# bound on the handshakes toward the APB registers, register to register
set_max_delay 6.25 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock pclk]
# no hold relation across the crossing, toward the core
set_false_path -hold -from [all_registers -clock pclk] -to [all_registers -clock clk]
# no hold relation across the crossing, toward the APB registers
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock pclk]
