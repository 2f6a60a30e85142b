// Lane interface of one SpaceFibre port

module lane_if
  import sibillini_pkg::*;
(
  input  logic lane_clk,
  input  logic core_clk,
  input  logic scan_enable,
  input  logic [2:0] lane_reset_copy_n,
  input  logic lane_reset_n,
  input  logic lane_fifo_reset_n,
  input  logic core_fifo_reset_n,
  input  logic [7:0] rx_data,
  input  logic rx_k,
  output logic [7:0] tx_data,
  output logic tx_k,
  input  logic port_enable,
  input  logic link_restart,
  output logic link_active,
  output logic rx_word_valid,
  output word_t rx_word,
  input  logic tx_write,
  input  word_t tx_word,
  output logic [3:0] tx_free,
  output logic tmr_mismatch
);

  localparam int DEPTH = CROSSING_DEPTH;

  logic  lane_active;
  logic  lane_active_next;
  logic  send_init2;
  logic  lane_mismatch;
  logic  enable;
  logic  restart;

  // receive and assemble words
  logic  rx_strobe;
  word_t received_word;
  logic  received_idle;
  logic  received_init1;
  logic  received_init2;
  logic  received_control;
  logic  received_invalid;

  lane_receiver u_receiver (
    .clk            (lane_clk),
    .reset_n        (lane_reset_n),
    .rx_data        (rx_data),
    .rx_k           (rx_k),
    .hold_alignment (lane_active),
    .word_valid     (rx_strobe),
    .word           (received_word),
    .word_idle      (received_idle),
    .word_init1     (received_init1),
    .word_init2     (received_init2),
    .word_control   (received_control),
    .word_invalid   (received_invalid)
  );

  // serialize transmit words
  logic  tx_strobe;
  logic  tx_fifo_empty;
  word_t tx_fifo_head;
  logic  tx_fifo_pop;

  lane_transmitter u_transmitter (
    .clk         (lane_clk),
    .reset_n     (lane_reset_n),
    .active      (lane_active),
    .send_init2  (send_init2),
    .fifo_empty  (tx_fifo_empty),
    .fifo_head   (tx_fifo_head),
    .fifo_pop    (tx_fifo_pop),
    .word_strobe (tx_strobe),
    .tx_data     (tx_data),
    .tx_k        (tx_k)
  );

  // run lane initialization
  lane_state u_state (
    .clk          (lane_clk),
    .reset_copy_n (lane_reset_copy_n),
    .enable       (enable),
    .restart      (restart),
    .rx_strobe    (rx_strobe),
    .rx_init1     (received_init1),
    .rx_init2     (received_init2),
    .rx_control   (received_control),
    .rx_invalid   (received_invalid),
    .tx_strobe    (tx_strobe),
    .active       (lane_active),
    .active_next  (lane_active_next),
    .send_init2   (send_init2),
    .mismatch     (lane_mismatch)
  );

  // forward received words
  logic                     rx_forward;
  logic                     rx_fifo_empty;
  word_t                    rx_fifo_head;

  assign rx_forward = rx_strobe
                   && lane_active
                   && !received_idle
                   && !received_init1
                   && !received_init2;

  crossing_fifo #(
    .DEPTH (DEPTH),
    .WIDTH ($bits(word_t))
  ) u_rx_fifo (
    .write_clk     (lane_clk),
    .write_reset_n (lane_fifo_reset_n),
    .scan_enable   (scan_enable),
    .write_valid   (rx_forward),
    .write_data    (received_word),
    .write_free    (),
    .read_clk      (core_clk),
    .read_reset_n  (core_fifo_reset_n),
    .read_pop      (1'b1),
    .read_empty    (rx_fifo_empty),
    .read_data     (rx_fifo_head)
  );

  // register the receive output
  always_ff @(posedge core_clk or negedge core_fifo_reset_n) begin
    if (!core_fifo_reset_n) begin
      rx_word_valid <= 1'b0;
      rx_word <= '0;
    end else begin
      rx_word_valid <= !rx_fifo_empty;
      if (!rx_fifo_empty) begin
        rx_word <= rx_fifo_head;
      end
    end
  end

  // queue transmit words
  logic [$clog2(DEPTH):0] tx_fifo_free;
  logic                   tx_accept;

  assign tx_accept = tx_write && (tx_fifo_free != '0);

  crossing_fifo #(
    .DEPTH (DEPTH),
    .WIDTH ($bits(word_t))
  ) u_tx_fifo (
    .write_clk     (core_clk),
    .write_reset_n (core_fifo_reset_n),
    .scan_enable   (scan_enable),
    .write_valid   (tx_write),
    .write_data    (tx_word),
    .write_free    (tx_fifo_free),
    .read_clk      (lane_clk),
    .read_reset_n  (lane_fifo_reset_n),
    .read_pop      (tx_fifo_pop),
    .read_empty    (tx_fifo_empty),
    .read_data     (tx_fifo_head)
  );

  // count free entries after this cycle's write
  always_ff @(posedge core_clk or negedge core_fifo_reset_n) begin
    if (!core_fifo_reset_n) begin
      tx_free <= 4'd0;
    end else begin
      tx_free <= 4'(tx_fifo_free - 4'(tx_accept));
    end
  end

  // synchronize the port enable
  synchronizer u_enable_sync (
    .clk      (lane_clk),
    .reset_n  (lane_fifo_reset_n),
    .async_in (port_enable),
    .sync_out (enable)
  );

  // carry restart as a toggle
  logic restart_toggle;
  logic restart_toggle_in_lane;
  logic restart_toggle_seen;

  always_ff @(posedge core_clk or negedge core_fifo_reset_n) begin
    if (!core_fifo_reset_n) begin
      restart_toggle <= 1'b0;
    end else if (link_restart) begin
      restart_toggle <= !restart_toggle;
    end
  end

  synchronizer u_restart_sync (
    .clk      (lane_clk),
    .reset_n  (lane_fifo_reset_n),
    .async_in (restart_toggle),
    .sync_out (restart_toggle_in_lane)
  );

  always_ff @(posedge lane_clk or negedge lane_fifo_reset_n) begin
    if (!lane_fifo_reset_n) begin
      restart_toggle_seen <= 1'b0;
    end else begin
      restart_toggle_seen <= restart_toggle_in_lane;
    end
  end

  assign restart = restart_toggle_in_lane ^ restart_toggle_seen;

  // report the link state
  logic active_flag;

  always_ff @(posedge lane_clk or negedge lane_fifo_reset_n) begin
    if (!lane_fifo_reset_n) begin
      active_flag <= 1'b0;
    end else begin
      active_flag <= lane_active_next;
    end
  end

  synchronizer u_active_sync (
    .clk      (core_clk),
    .reset_n  (core_fifo_reset_n),
    .async_in (active_flag),
    .sync_out (link_active)
  );

  // carry mismatches as a toggle
  logic mismatch_toggle;
  logic mismatch_toggle_in_core;
  logic mismatch_toggle_seen;

  always_ff @(posedge lane_clk or negedge lane_fifo_reset_n) begin
    if (!lane_fifo_reset_n) begin
      mismatch_toggle <= 1'b0;
    end else if (lane_mismatch) begin
      mismatch_toggle <= !mismatch_toggle;
    end
  end

  synchronizer u_mismatch_sync (
    .clk      (core_clk),
    .reset_n  (core_fifo_reset_n),
    .async_in (mismatch_toggle),
    .sync_out (mismatch_toggle_in_core)
  );

  always_ff @(posedge core_clk or negedge core_fifo_reset_n) begin
    if (!core_fifo_reset_n) begin
      mismatch_toggle_seen <= 1'b0;
      tmr_mismatch <= 1'b0;
    end else begin
      mismatch_toggle_seen <= mismatch_toggle_in_core;
      tmr_mismatch <= mismatch_toggle_in_core ^ mismatch_toggle_seen;
    end
  end

endmodule
