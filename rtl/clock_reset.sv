// Clocks and resets

module clock_reset
  import sibillini_pkg::*;
(
  input  logic core_clk,
  input  logic lane_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic [3:1] soft_lane_reset,
  input  logic [3:1] soft_core_reset,
  output logic lane_clock,
  output logic [2:0] core_reset_copy_n,
  output logic core_reset_n,
  output logic [3:1][2:0] port_core_reset_copy_n,
  output logic [3:1] port_core_reset_n,
  output logic [3:1][2:0] port_lane_reset_copy_n,
  output logic [3:1] port_lane_reset_n,
  output logic [3:1] port_core_fifo_reset_n,
  output logic [3:1] port_lane_fifo_reset_n
);

  // select the scan clock for lane registers
  clock_mux u_lane_clock_mux (
    .functional_clk (lane_clk),
    .test_clk       (core_clk),
    .select_test    (test_mode),
    .clk_out        (lane_clock)
  );

  // mask soft resets in scan test
  logic [3:1] lane_soft_reset_n;
  logic [3:1] core_soft_reset_n;

  assign lane_soft_reset_n = ~(soft_lane_reset & {3{~test_mode}});
  assign core_soft_reset_n = ~(soft_core_reset & {3{~test_mode}});

  // synchronize the chip reset per copy
  for (genvar copy = 0; copy < 3; copy++) begin : g_core_copy
    reset_synchronizer u_sync (
      .clk           (core_clk),
      .async_reset_n (rst_n),
      .test_mode     (test_mode),
      .sync_reset_n  (core_reset_copy_n[copy])
    );
  end

  assign core_reset_n = (core_reset_copy_n[0] & core_reset_copy_n[1])
                      | (core_reset_copy_n[0] & core_reset_copy_n[2])
                      | (core_reset_copy_n[1] & core_reset_copy_n[2]);

  // build the port resets
  for (genvar port = 1; port <= 3; port++) begin : g_port
    logic core_async_n;
    logic lane_async_n;
    logic lane_soft_in_core_n;
    logic core_soft_in_lane_n;

    // A soft reset asserts at once and is released through the synchronizers.
    assign core_async_n = rst_n & core_soft_reset_n[port];
    assign lane_async_n = rst_n & lane_soft_reset_n[port];

    // synchronize core domain copies
    for (genvar copy = 0; copy < 3; copy++) begin : g_core_copy
      reset_synchronizer u_sync (
        .clk           (core_clk),
        .async_reset_n (core_async_n),
        .test_mode     (test_mode),
        .sync_reset_n  (port_core_reset_copy_n[port][copy])
      );
    end

    assign port_core_reset_n[port] = (port_core_reset_copy_n[port][0] & port_core_reset_copy_n[port][1])
                                   | (port_core_reset_copy_n[port][0] & port_core_reset_copy_n[port][2])
                                   | (port_core_reset_copy_n[port][1] & port_core_reset_copy_n[port][2]);

    // synchronize lane domain copies
    for (genvar copy = 0; copy < 3; copy++) begin : g_lane_copy
      reset_synchronizer u_sync (
        .clk           (lane_clock),
        .async_reset_n (lane_async_n),
        .test_mode     (test_mode),
        .sync_reset_n  (port_lane_reset_copy_n[port][copy])
      );
    end

    assign port_lane_reset_n[port] = (port_lane_reset_copy_n[port][0] & port_lane_reset_copy_n[port][1])
                                   | (port_lane_reset_copy_n[port][0] & port_lane_reset_copy_n[port][2])
                                   | (port_lane_reset_copy_n[port][1] & port_lane_reset_copy_n[port][2]);

    // carry the lane soft reset across
    reset_synchronizer u_lane_soft_in_core (
      .clk           (core_clk),
      .async_reset_n (lane_async_n),
      .test_mode     (test_mode),
      .sync_reset_n  (lane_soft_in_core_n)
    );

    // carry the core soft reset across
    reset_synchronizer u_core_soft_in_lane (
      .clk           (lane_clock),
      .async_reset_n (core_async_n),
      .test_mode     (test_mode),
      .sync_reset_n  (core_soft_in_lane_n)
    );

    // hold both FIFO sides together
    assign port_core_fifo_reset_n[port] = port_core_reset_n[port] & lane_soft_in_core_n;
    assign port_lane_fifo_reset_n[port] = port_lane_reset_n[port] & core_soft_in_lane_n;
  end

endmodule
