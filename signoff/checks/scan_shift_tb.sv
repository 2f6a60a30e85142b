// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;

  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_enable = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic [7:0] p1_rx_data = '0;
  logic [7:0] p2_rx_data = '0;
  logic [7:0] p3_rx_data = '0;
  logic p1_rx_k = 1'b0;
  logic p2_rx_k = 1'b0;
  logic p3_rx_k = 1'b0;
  logic [7:0] p1_tx_data;
  logic [7:0] p2_tx_data;
  logic [7:0] p3_tx_data;
  logic p1_tx_k;
  logic p2_tx_k;
  logic p3_tx_k;

  sibillini_chip dut (
    .core_clk    (core_clk),
    .lane_clk    (lane_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .p1_rx_data  (p1_rx_data),
    .p1_rx_k     (p1_rx_k),
    .p1_tx_data  (p1_tx_data),
    .p1_tx_k     (p1_tx_k),
    .p2_rx_data  (p2_rx_data),
    .p2_rx_k     (p2_rx_k),
    .p2_tx_data  (p2_tx_data),
    .p2_tx_k     (p2_tx_k),
    .p3_rx_data  (p3_rx_data),
    .p3_rx_k     (p3_rx_k),
    .p3_tx_data  (p3_tx_data),
    .p3_tx_k     (p3_tx_k)
  );

  // Shift on core_clk at 50 ns with lane_clk held. Each cycle drives new scan inputs while
  // the clock is low, logs inputs and outputs, then gives one rising edge.
  initial begin
    int cycles;
    int log_file;
    string log_path;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "scan_shift: +cycles and +log are needed");
    end
    log_file = $fopen(log_path, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      p1_rx_data = 8'($urandom);
      p2_rx_data = 8'($urandom);
      p3_rx_data = 8'($urandom);
      #10;
      $fdisplay(log_file, "%0d %02x %02x %02x %02x %02x %02x", cycle,
                p1_rx_data, p2_rx_data, p3_rx_data, p1_tx_data, p2_tx_data, p3_tx_data);
      #15;
      core_clk = 1'b1;
      #25;
      core_clk = 1'b0;
    end
    $fclose(log_file);
    $display("scan_shift: %0d shift cycles done", cycles);
    $finish;
  end

endmodule
