// Sibillini-RTR chip with pad ring

module sibillini_chip (
  input  logic core_clk,
  input  logic lane_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_enable,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  input  logic [7:0] p1_rx_data,
  input  logic p1_rx_k,
  output logic [7:0] p1_tx_data,
  output logic p1_tx_k,
  input  logic [7:0] p2_rx_data,
  input  logic p2_rx_k,
  output logic [7:0] p2_tx_data,
  output logic p2_tx_k,
  input  logic [7:0] p3_rx_data,
  input  logic p3_rx_k,
  output logic [7:0] p3_tx_data,
  output logic p3_tx_k
);

  // core side of the pads
  logic core_clk_core;
  logic lane_clk_core;
  logic rst_n_core;
  logic test_mode_core;
  logic scan_enable_core;
  logic spi_sclk_core;
  logic spi_cs_n_core;
  logic spi_mosi_core;
  logic spi_miso_core;
  logic [7:0] p1_rx_data_core;
  logic p1_rx_k_core;
  logic [7:0] p1_tx_data_core;
  logic p1_tx_k_core;
  logic [7:0] p2_rx_data_core;
  logic p2_rx_k_core;
  logic [7:0] p2_tx_data_core;
  logic p2_tx_k_core;
  logic [7:0] p3_rx_data_core;
  logic p3_rx_k_core;
  logic [7:0] p3_tx_data_core;
  logic p3_tx_k_core;

  // control pads, north side
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_lane_clk (.pad(lane_clk), .p2c(lane_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
  sg13g2_IOPadIn u_pad_scan_enable (.pad(scan_enable), .p2c(scan_enable_core));
  sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_core));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_core));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));

  // lane pads of port 1
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_p1_data
    sg13g2_IOPadIn u_pad_rx (.pad(p1_rx_data[bit_index]), .p2c(p1_rx_data_core[bit_index]));
    sg13g2_IOPadOut16mA u_pad_tx (.pad(p1_tx_data[bit_index]), .c2p(p1_tx_data_core[bit_index]));
  end
  sg13g2_IOPadIn u_pad_p1_rx_k (.pad(p1_rx_k), .p2c(p1_rx_k_core));
  sg13g2_IOPadOut16mA u_pad_p1_tx_k (.pad(p1_tx_k), .c2p(p1_tx_k_core));

  // lane pads of port 2
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_p2_data
    sg13g2_IOPadIn u_pad_rx (.pad(p2_rx_data[bit_index]), .p2c(p2_rx_data_core[bit_index]));
    sg13g2_IOPadOut16mA u_pad_tx (.pad(p2_tx_data[bit_index]), .c2p(p2_tx_data_core[bit_index]));
  end
  sg13g2_IOPadIn u_pad_p2_rx_k (.pad(p2_rx_k), .p2c(p2_rx_k_core));
  sg13g2_IOPadOut16mA u_pad_p2_tx_k (.pad(p2_tx_k), .c2p(p2_tx_k_core));

  // lane pads of port 3
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_p3_data
    sg13g2_IOPadIn u_pad_rx (.pad(p3_rx_data[bit_index]), .p2c(p3_rx_data_core[bit_index]));
    sg13g2_IOPadOut16mA u_pad_tx (.pad(p3_tx_data[bit_index]), .c2p(p3_tx_data_core[bit_index]));
  end
  sg13g2_IOPadIn u_pad_p3_rx_k (.pad(p3_rx_k), .p2c(p3_rx_k_core));
  sg13g2_IOPadOut16mA u_pad_p3_tx_k (.pad(p3_tx_k), .c2p(p3_tx_k_core));

  // supply pads, kept although nothing reads them
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

  sibillini_core u_core (
    .core_clk     (core_clk_core),
    .lane_clk     (lane_clk_core),
    .rst_n        (rst_n_core),
    .test_mode    (test_mode_core),
    .scan_enable  (scan_enable_core),
    .spi_sclk     (spi_sclk_core),
    .spi_cs_n     (spi_cs_n_core),
    .spi_mosi     (spi_mosi_core),
    .spi_miso     (spi_miso_core),
    .p1_rx_data   (p1_rx_data_core),
    .p1_rx_k      (p1_rx_k_core),
    .p1_tx_data   (p1_tx_data_core),
    .p1_tx_k      (p1_tx_k_core),
    .p2_rx_data   (p2_rx_data_core),
    .p2_rx_k      (p2_rx_k_core),
    .p2_tx_data   (p2_tx_data_core),
    .p2_tx_k      (p2_tx_k_core),
    .p3_rx_data   (p3_rx_data_core),
    .p3_rx_k      (p3_rx_k_core),
    .p3_tx_data   (p3_tx_data_core),
    .p3_tx_k      (p3_tx_k_core)
  );

endmodule
