# Cut the scan link into one sequence number flop of port 2's frame transmitter
/ \\u_core\.g_port\[2\]\.u_frame_layer\.u_transmitter\.next_sequence\[3\]\$_DFF[A-Z0-9_]* /,/;/ s/\.SCD([^)]*)/.SCD(1'b0)/
