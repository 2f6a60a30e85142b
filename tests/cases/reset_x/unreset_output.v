// Flat netlist case: p2_tx_k from a register that reset never reaches

module sibillini_chip(core_clk, lane_clk, rst_n, test_mode, scan_enable, spi_sclk, spi_cs_n, spi_mosi,
    spi_miso, p1_rx_data, p1_rx_k, p1_tx_data, p1_tx_k, p2_rx_data, p2_rx_k, p2_tx_data,
    p2_tx_k, p3_rx_data, p3_rx_k, p3_tx_data, p3_tx_k);
  input core_clk;
  input lane_clk;
  input rst_n;
  input test_mode;
  input scan_enable;
  input spi_sclk;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  input [7:0] p1_rx_data;
  input p1_rx_k;
  output [7:0] p1_tx_data;
  output p1_tx_k;
  input [7:0] p2_rx_data;
  input p2_rx_k;
  output [7:0] p2_tx_data;
  output p2_tx_k;
  input [7:0] p3_rx_data;
  input p3_rx_k;
  output [7:0] p3_tx_data;
  output p3_tx_k;
  wire held_k;
  wire reset_k;
  wire tie_high;
  sg13g2_tiehi u_tie (
    .L_HI(tie_high)
  );
  sg13g2_dfrbpq_1 u_reset_k (
    .Q(reset_k),
    .CLK(lane_clk),
    .D(tie_high),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 u_held_k (
    .Q(held_k),
    .CLK(lane_clk),
    .D(held_k),
    .RESET_B(tie_high)
  );
  assign spi_miso = reset_k;
  assign p1_tx_k = reset_k;
  assign p1_tx_data = 8'h00;
  assign p2_tx_k = held_k;
  assign p2_tx_data = 8'h00;
  assign p3_tx_k = reset_k;
  assign p3_tx_data = 8'h00;
endmodule
