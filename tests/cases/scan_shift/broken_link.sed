# Cut the scan link into one credit flop of port 2's frame transmitter
/ \\u_core\.g_port\[2\]\.u_frame_layer\.u_transmitter\.credit_left\[1\]\[8\]\$_DFF[A-Z0-9_]* /,/;/ s/\.SCD([^)]*)/.SCD(1'b0)/
