# Put one inverter between the port 1 chain 0 scan output multiplexer and its pad
/ sg13g2_mux2_2 scan_out_p1_0 /,/;/ s/\.X(scan_out_p1_0_pad)/.X(scan_out_p1_0_inverted)/
/ sg13g2_mux2_2 scan_out_p1_0 /,/;/ s/;$/;\n sg13g2_inv_1 scan_out_p1_0_inverter (.A(scan_out_p1_0_inverted),\n    .Y(scan_out_p1_0_pad));/
