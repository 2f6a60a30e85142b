// Reset X check bench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 4.237;
  localparam real LANE_HALF_NS = 10.0;
  localparam int RESET_LANE_CYCLES = 50;
  localparam int SETTLE_LANE_CYCLES = 16;
  localparam int CHECK_LANE_CYCLES = 200;

  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic rst_n = 1'b0;
  logic spi_miso;
  logic [7:0] p1_tx_data;
  logic [7:0] p2_tx_data;
  logic [7:0] p3_tx_data;
  logic p1_tx_k;
  logic p2_tx_k;
  logic p3_tx_k;
  int unknown_samples = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(LANE_HALF_NS) lane_clk = ~lane_clk;

  // Idle lanes and an idle SPI host hold every input at a known level.
  sibillini_chip u_chip (
    .core_clk    (core_clk),
    .lane_clk    (lane_clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_enable (1'b0),
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .p1_rx_data  (8'h00),
    .p1_rx_k     (1'b0),
    .p1_tx_data  (p1_tx_data),
    .p1_tx_k     (p1_tx_k),
    .p2_rx_data  (8'h00),
    .p2_rx_k     (1'b0),
    .p2_tx_data  (p2_tx_data),
    .p2_tx_k     (p2_tx_k),
    .p3_rx_data  (8'h00),
    .p3_rx_k     (1'b0),
    .p3_tx_data  (p3_tx_data),
    .p3_tx_k     (p3_tx_k)
  );

  task automatic sample(input string phase);
    logic [27:0] outputs;
    outputs = {spi_miso, p3_tx_k, p3_tx_data, p2_tx_k, p2_tx_data, p1_tx_k, p1_tx_data};
    if ($isunknown(outputs)) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("reset_x: %s at %t unknown: spi_miso=%b p1_tx_k=%b p1_tx_data=%b p2_tx_k=%b p2_tx_data=%b p3_tx_k=%b p3_tx_data=%b",
                 phase, $time, spi_miso, p1_tx_k, p1_tx_data, p2_tx_k, p2_tx_data, p3_tx_k, p3_tx_data);
      end
    end
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    $display("reset_x: reset held for %0d lane cycles", RESET_LANE_CYCLES);
    repeat (RESET_LANE_CYCLES) @(posedge lane_clk);
    #1 rst_n = 1'b1;
    $display("reset_x: reset released at %t", $time);
    repeat (SETTLE_LANE_CYCLES) @(posedge lane_clk);
    $display("reset_x: checking outputs for %0d lane cycles", CHECK_LANE_CYCLES);
    repeat (CHECK_LANE_CYCLES) begin
      @(negedge lane_clk);
      sample("after reset");
    end
    $display("reset_x: last outputs spi_miso=%b p1_tx_k=%b p1_tx_data=%h p2_tx_k=%b p2_tx_data=%h p3_tx_k=%b p3_tx_data=%h",
             spi_miso, p1_tx_k, p1_tx_data, p2_tx_k, p2_tx_data, p3_tx_k, p3_tx_data);
    if (unknown_samples > 0) begin
      $error("reset_x: FAIL: control outputs unknown in %0d of %0d samples after reset", unknown_samples, CHECK_LANE_CYCLES);
    end else begin
      $display("reset_x: PASS: no control output unknown in %0d samples after reset", CHECK_LANE_CYCLES);
    end
    $finish;
  end

endmodule
