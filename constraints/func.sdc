# Functional mode constraints

# create the clocks at their pads
create_clock -name core_clk -period 8.474 [get_ports core_clk]
create_clock -name lane_clk -period 20.0 [get_ports lane_clk]

# set uncertainty, 3% of each period for setup
set_clock_uncertainty -setup 0.254 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan is off in functional mode: the test clock multiplexer passes lane_clk, the reset synchronizers
# are in use and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

# The clock network of the timer and the tree builder ignores case analysis, so it would also carry
# core_clk to every lane register: cut the test arm of the clock multiplexer, which test_mode holds off.
set lane_clock_mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_2" *u_lane_clock_mux*]
set_disable_timing -from A1 -to X $lane_clock_mux

# derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# model the board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# time the lane receive bus at the lane_clk pad
set lane_inputs [get_ports {p*_rx_data[*] p*_rx_k}]
set_input_delay -clock lane_clk -max 11.0 $lane_inputs
set_input_delay -clock lane_clk -min 2.0 $lane_inputs

# time the lane transmit bus at the lane_clk pad
set lane_outputs [get_ports {p*_tx_data[*] p*_tx_k}]
set_output_delay -clock lane_clk -max 8.0 $lane_outputs
set_output_delay -clock lane_clk -min 0.0 $lane_outputs

# Reset and SPI inputs are asynchronous and are synchronized in the core, so they get a bound on their
# delay in place of an input delay, and no hold check.
set async_inputs [get_ports {rst_n spi_sclk spi_cs_n spi_mosi}]
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# SPI read data is sampled by the master against its own SCLK of at most 10 MHz, so it gets a bound
# from its register in place of an output delay, and no hold check.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]

# The two clocks are asynchronous. Every path between them ends in a Gray-pointer synchronizer, a
# reset synchronizer or a FIFO word that is read only after its pointer has crossed, so it gets a
# bound on its delay and no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
