// Clock gate with its test enable left open

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (1'b0),
    .GCLK (gated_clk)
  );

endmodule
