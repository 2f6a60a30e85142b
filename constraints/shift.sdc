# Scan shift mode constraints

# create the scan clock on the core_clk pad
create_clock -name core_clk -period 50.0 [get_ports core_clk]

# set uncertainty
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift holds test_mode and scan_enable high: the test clock multiplexer feeds core_clk to the lane
# registers, the reset synchronizers are bypassed and every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]

# The tester holds rst_n inactive while the chains shift, because the bypassed synchronizers would
# otherwise let it clear every register. The functional mode times it.
set_case_analysis 1 [get_ports rst_n]

# derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# model the tester drivers and board loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# time scan inputs and K flags on the receive pads
set lane_inputs [get_ports {p*_rx_data[*] p*_rx_k}]
set_input_delay -clock core_clk -max 20.0 $lane_inputs
set_input_delay -clock core_clk -min 2.0 $lane_inputs

# time scan outputs and K flags on the transmit pads
set lane_outputs [get_ports {p*_tx_data[*] p*_tx_k}]
set_output_delay -clock core_clk -max 20.0 $lane_outputs
set_output_delay -clock core_clk -min 0.0 $lane_outputs

# SPI inputs stay asynchronous in test, so they get a bound on their delay in place of an input delay,
# and no hold check.
set async_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# SPI read data is sampled by the master against its own SCLK, so it gets a bound from its register
# in place of an output delay, and no hold check.
set_max_delay 8.0 -ignore_clock_latency -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]
