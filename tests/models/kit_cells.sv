// Simulation models of the kit cells

// latch-based clock gate with test enable
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  // transparent while the clock is low, so the gated clock cannot glitch
  always_latch begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// two-input multiplexer
module sg13g2_mux2_2 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);

  assign X = S ? A1 : A0;

endmodule

// input pad, the pad pin is an input here because the chip port is one
module sg13g2_IOPadIn (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  input  wire pad,
  output wire p2c
);

  assign p2c = pad;

endmodule

// output pad, 16 mA, the pad pin is an output here because the chip port is one
module sg13g2_IOPadOut16mA (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss,
  output wire pad,
  input  wire c2p
);

  assign pad = c2p;

endmodule

// core supply pad
module sg13g2_IOPadVdd (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss
);
endmodule

// core ground pad
module sg13g2_IOPadVss (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss
);
endmodule

// pad ring supply pad
module sg13g2_IOPadIOVdd (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss
);
endmodule

// pad ring ground pad
module sg13g2_IOPadIOVss (
  inout  wire iovdd,
  inout  wire iovss,
  inout  wire vdd,
  inout  wire vss
);
endmodule
