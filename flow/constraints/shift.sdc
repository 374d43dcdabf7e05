source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE PINS
# Shift mode opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Every flip-flop on a chain takes SI while shifting.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released during shift, since the bypassed synchronizers would otherwise pass a reset into every chain.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE CLOCK PORTS
set core_clock [at_mean_arrival clk]
# Chains 0 to 14 shift on clk and chain 15 on ring_clk, so each scan port is timed against its own chain's clock.
set core_inputs [get_ports -filter "direction == input" {phy_* hub_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports -filter "direction == output" {phy_* hub_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# RING CLOCK PORTS
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# CLOCK CROSSINGS
# The two shift clocks come from separate tester channels with no phase relation, and every functional crossing ends on a two-stage synchronizer or handshake-held data, so the path keeps the functional bound of one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same crossing in the other direction, with the same bound.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Unrelated clocks have no hold relation. Chain 15 holds the only ring_clk flip-flops, so no chain crosses.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
