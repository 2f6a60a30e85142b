// Scan chain ends

module scan_tail (
  output logic [3:1][7:0] scan_out
);

  // tied low until scan stitching connects the last flop of each chain
  assign scan_out = '0;

endmodule
