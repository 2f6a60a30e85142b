# Port side case constraints

create_clock -name lane_clk -period 20.0 [get_ports lane_clk]
set_propagated_clock [all_clocks]
set_input_delay -clock lane_clk -max 11.0 [get_ports p1_rx_data[0]]
set_output_delay -clock lane_clk -max 8.0 [get_ports p1_tx_data[0]]

# a late clock that stands for a slow tree
set_clock_latency -source 3.5 [get_clocks lane_clk]
