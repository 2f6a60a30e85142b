// Latch cells for the scan shift bench

// clock gate with test enable, latch open while CLK is low
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// latch open while GATE_N is low, with clear
module sg13g2_dllrq_1 (
  input  D,
  input  GATE_N,
  input  RESET_B,
  output Q
);

  reg state;

  always_latch begin
    if (!RESET_B) begin
      state = 1'b0;
    end else if (!GATE_N) begin
      state = D;
    end
  end

  assign Q = state;

endmodule
