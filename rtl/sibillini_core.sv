// Sibillini-RTR core

module sibillini_core
  import sibillini_pkg::*;
(
  input  logic       core_clk,
  input  logic       lane_clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_enable,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic [7:0] p1_rx_data,
  input  logic       p1_rx_k,
  output logic [7:0] p1_tx_data,
  output logic       p1_tx_k,
  input  logic [7:0] p2_rx_data,
  input  logic       p2_rx_k,
  output logic [7:0] p2_tx_data,
  output logic       p2_tx_k,
  input  logic [7:0] p3_rx_data,
  input  logic       p3_rx_k,
  output logic [7:0] p3_tx_data,
  output logic       p3_tx_k
);

  // clocks and resets
  logic       lane_clock;
  logic [2:0] core_reset_copy_n;
  logic       core_reset_n;
  logic [3:1][2:0] port_core_reset_copy_n;
  logic [3:1] port_core_reset_n;
  logic [3:1][2:0] port_lane_reset_copy_n;
  logic [3:1] port_lane_reset_n;
  logic [3:1] port_core_fifo_reset_n;
  logic [3:1] port_lane_fifo_reset_n;
  logic [3:1] soft_lane_reset;
  logic [3:1] soft_core_reset;

  clock_reset u_clock_reset (
    .core_clk            (core_clk),
    .lane_clk            (lane_clk),
    .rst_n               (rst_n),
    .test_mode           (test_mode),
    .soft_lane_reset     (soft_lane_reset),
    .soft_core_reset     (soft_core_reset),
    .lane_clock          (lane_clock),
    .core_reset_copy_n   (core_reset_copy_n),
    .core_reset_n        (core_reset_n),
    .port_core_reset_copy_n (port_core_reset_copy_n),
    .port_core_reset_n   (port_core_reset_n),
    .port_lane_reset_copy_n (port_lane_reset_copy_n),
    .port_lane_reset_n   (port_lane_reset_n),
    .port_core_fifo_reset_n (port_core_fifo_reset_n),
    .port_lane_fifo_reset_n (port_lane_fifo_reset_n)
  );

  // pad-side symbol buses
  logic [3:1][7:0] rx_data;
  logic [3:1]      rx_k;
  logic [3:1][7:0] tx_data;
  logic [3:1]      tx_k;

  assign rx_data[1] = p1_rx_data;
  assign rx_data[2] = p2_rx_data;
  assign rx_data[3] = p3_rx_data;
  assign rx_k[1] = p1_rx_k;
  assign rx_k[2] = p2_rx_k;
  assign rx_k[3] = p3_rx_k;

  // scan outputs share the transmit data pads
  logic [3:1][7:0] scan_out;

  scan_tail u_scan_tail (
    .scan_out (scan_out)
  );

  assign p1_tx_data = test_mode ? scan_out[1] : tx_data[1];
  assign p2_tx_data = test_mode ? scan_out[2] : tx_data[2];
  assign p3_tx_data = test_mode ? scan_out[3] : tx_data[3];
  assign p1_tx_k = tx_k[1];
  assign p2_tx_k = tx_k[2];
  assign p3_tx_k = tx_k[3];

  // crossbar side of every port, 0 is the configuration port
  logic [3:0][VC_COUNT-1:0] input_available;
  logic [3:0]               input_read_valid;
  logic [3:0][VC_BITS-1:0]  input_read_vc;
  logic [3:0]               input_read_ready;
  logic [3:0]               input_data_valid;
  word_t [3:0]              input_data;
  logic [3:0][VC_BITS-1:0]  input_data_vc;
  logic [3:0]               input_data_error;
  logic [3:0]               output_valid;
  logic [3:0][VC_BITS-1:0]  output_vc;
  word_t [3:0]              output_word;
  logic [3:0]               output_fifo_pop;
  logic [3:0]               output_release_valid;
  logic [3:0][VC_BITS-1:0]  output_release_vc;
  logic [3:0][7:0]          output_release_count;
  logic [3:0]               port_up;

  // routing table lookups
  logic [3:0]       lookup_request;
  logic [3:0][7:0]  lookup_address;
  logic [3:0]       lookup_ack;
  logic [1:0]       lookup_port;
  logic             lookup_delete;
  logic             lookup_ok;

  // configuration and status
  logic [3:1] port_enable;
  logic [3:1] link_active;
  logic [6:0] inject_arm;
  logic [6:0] inject_pattern;
  logic [6:0] inject_done;
  logic [6:0] ecc_corrected;
  logic [6:0] ecc_uncorrectable;
  logic       scrub_enable;
  logic       scrub_fixed;
  logic [3:1][6:0] port_events;
  logic [4:0] router_events;
  logic [5:0] tmr_mismatch;
  logic       table_write;
  logic       table_read;
  logic [7:0] table_address;
  logic [10:0] table_write_data;
  logic       table_read_done;
  logic [10:0] table_read_data;
  logic       table_read_corrected;
  logic       table_read_uncorrectable;

  // SpaceFibre ports
  for (genvar port = 1; port <= 3; port++) begin : g_port
    logic   rx_word_valid;
    word_t  rx_word;
    logic   tx_write;
    word_t  tx_word;
    logic [3:0] tx_free;
    logic   lane_active;
    logic   link_restart;
    logic   lane_mismatch;
    logic   frame_mismatch;

    logic   buffer_write_valid;
    logic [VC_BITS-1:0] buffer_write_vc;
    word_t  buffer_write_word;
    logic   buffer_commit;
    logic   buffer_abort;
    logic [VC_BITS-1:0] buffer_frame_vc;
    logic   buffer_flush;
    logic [VC_COUNT-1:0] buffer_region_full;
    logic   buffer_freed_valid;
    logic [VC_BITS-1:0] buffer_freed_vc;

    logic   retry_read_valid;
    logic [8:0] retry_read_address;
    logic   retry_data_valid;
    word_t  retry_data;
    logic   retry_data_error;
    logic   retry_data_end;
    logic   retry_written_valid;
    logic [VC_BITS-1:0] retry_written_vc;
    logic   retry_written_end;
    logic   retry_flush;

    lane_if u_lane_if (
      .lane_clk          (lane_clock),
      .core_clk          (core_clk),
      .scan_enable       (scan_enable),
      .lane_reset_copy_n (port_lane_reset_copy_n[port]),
      .lane_reset_n      (port_lane_reset_n[port]),
      .lane_fifo_reset_n (port_lane_fifo_reset_n[port]),
      .core_fifo_reset_n (port_core_fifo_reset_n[port]),
      .rx_data           (rx_data[port]),
      .rx_k              (rx_k[port]),
      .tx_data           (tx_data[port]),
      .tx_k              (tx_k[port]),
      .port_enable       (port_enable[port]),
      .link_restart      (link_restart),
      .link_active       (lane_active),
      .rx_word_valid     (rx_word_valid),
      .rx_word           (rx_word),
      .tx_write          (tx_write),
      .tx_word           (tx_word),
      .tx_free           (tx_free),
      .tmr_mismatch      (lane_mismatch)
    );

    frame_layer u_frame_layer (
      .clk               (core_clk),
      .reset_copy_n      (port_core_reset_copy_n[port]),
      .reset_n           (port_core_reset_n[port]),
      .link_active       (lane_active),
      .link_restart      (link_restart),
      .rx_word_valid     (rx_word_valid),
      .rx_word           (rx_word),
      .tx_write          (tx_write),
      .tx_word           (tx_word),
      .tx_free           (tx_free),
      .buffer_write_valid (buffer_write_valid),
      .buffer_write_vc   (buffer_write_vc),
      .buffer_write_word (buffer_write_word),
      .buffer_commit     (buffer_commit),
      .buffer_abort      (buffer_abort),
      .buffer_frame_vc   (buffer_frame_vc),
      .buffer_flush      (buffer_flush),
      .buffer_region_full (buffer_region_full),
      .buffer_freed_valid (buffer_freed_valid),
      .buffer_freed_vc   (buffer_freed_vc),
      .retry_read_valid  (retry_read_valid),
      .retry_read_address (retry_read_address),
      .retry_data_valid  (retry_data_valid),
      .retry_data        (retry_data),
      .retry_data_error  (retry_data_error),
      .retry_data_end    (retry_data_end),
      .retry_written_valid (retry_written_valid),
      .retry_written_vc  (retry_written_vc),
      .retry_written_end (retry_written_end),
      .retry_flush       (retry_flush),
      .port_up           (port_up[port]),
      .release_valid     (output_release_valid[port]),
      .release_vc        (output_release_vc[port]),
      .release_count     (output_release_count[port]),
      .events            (port_events[port]),
      .tmr_mismatch      (frame_mismatch)
    );

    rx_buffer u_rx_buffer (
      .clk               (core_clk),
      .reset_n           (port_core_reset_n[port]),
      .write_valid       (buffer_write_valid),
      .write_vc          (buffer_write_vc),
      .write_word        (buffer_write_word),
      .commit            (buffer_commit),
      .abort             (buffer_abort),
      .frame_vc          (buffer_frame_vc),
      .flush             (buffer_flush),
      .region_full       (buffer_region_full),
      .freed_valid       (buffer_freed_valid),
      .freed_vc          (buffer_freed_vc),
      .available         (input_available[port]),
      .read_valid        (input_read_valid[port]),
      .read_vc           (input_read_vc[port]),
      .read_ready        (input_read_ready[port]),
      .data_valid        (input_data_valid[port]),
      .data              (input_data[port]),
      .data_vc           (input_data_vc[port]),
      .data_error        (input_data_error[port]),
      .inject_arm        (inject_arm[port-1]),
      .inject_pattern    (inject_pattern),
      .inject_done       (inject_done[port-1]),
      .corrected         (ecc_corrected[port-1]),
      .uncorrectable     (ecc_uncorrectable[port-1])
    );

    retry_buffer u_retry_buffer (
      .clk               (core_clk),
      .reset_n           (port_core_reset_n[port]),
      .flush             (retry_flush),
      .crossbar_valid    (output_valid[port]),
      .crossbar_vc       (output_vc[port]),
      .crossbar_word     (output_word[port]),
      .fifo_pop          (output_fifo_pop[port]),
      .read_valid        (retry_read_valid),
      .read_address      (retry_read_address),
      .data_valid        (retry_data_valid),
      .data              (retry_data),
      .data_error        (retry_data_error),
      .data_end          (retry_data_end),
      .written_valid     (retry_written_valid),
      .written_vc        (retry_written_vc),
      .written_end       (retry_written_end),
      .inject_arm        (inject_arm[port+2]),
      .inject_pattern    (inject_pattern),
      .inject_done       (inject_done[port+2]),
      .corrected         (ecc_corrected[port+2]),
      .uncorrectable     (ecc_uncorrectable[port+2])
    );

    assign link_active[port] = lane_active;
    assign tmr_mismatch[port-1] = lane_mismatch;
    assign tmr_mismatch[port+2] = frame_mismatch;
  end

  // router and crossbar
  router u_router (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .port_up             (port_up),
    .input_available     (input_available),
    .input_read_valid    (input_read_valid),
    .input_read_vc       (input_read_vc),
    .input_read_ready    (input_read_ready),
    .input_data_valid    (input_data_valid),
    .input_data          (input_data),
    .input_data_vc       (input_data_vc),
    .input_data_error    (input_data_error),
    .output_valid        (output_valid),
    .output_vc           (output_vc),
    .output_word         (output_word),
    .output_fifo_pop     (output_fifo_pop),
    .output_release_valid (output_release_valid),
    .output_release_vc   (output_release_vc),
    .output_release_count (output_release_count),
    .lookup_request      (lookup_request),
    .lookup_address      (lookup_address),
    .lookup_ack          (lookup_ack),
    .lookup_port         (lookup_port),
    .lookup_delete       (lookup_delete),
    .lookup_ok           (lookup_ok),
    .events              (router_events)
  );

  // routing table
  route_table u_route_table (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .lookup_request      (lookup_request),
    .lookup_address      (lookup_address),
    .lookup_ack          (lookup_ack),
    .lookup_port         (lookup_port),
    .lookup_delete       (lookup_delete),
    .lookup_ok           (lookup_ok),
    .table_write         (table_write),
    .table_read          (table_read),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_read_done     (table_read_done),
    .table_read_data     (table_read_data),
    .table_read_corrected (table_read_corrected),
    .table_read_uncorrectable (table_read_uncorrectable),
    .scrub_enable        (scrub_enable),
    .scrub_fixed         (scrub_fixed),
    .inject_arm          (inject_arm[6]),
    .inject_pattern      (inject_pattern[4:0]),
    .inject_done         (inject_done[6]),
    .corrected           (ecc_corrected[6]),
    .uncorrectable       (ecc_uncorrectable[6])
  );

  // configuration port, crossbar port 0
  config_port u_config_port (
    .clk                 (core_clk),
    .reset_copy_n        (core_reset_copy_n),
    .reset_n             (core_reset_n),
    .spi_sclk            (spi_sclk),
    .spi_cs_n            (spi_cs_n),
    .spi_mosi            (spi_mosi),
    .spi_miso            (spi_miso),
    .soft_lane_reset     (soft_lane_reset),
    .soft_core_reset     (soft_core_reset),
    .port_enable         (port_enable),
    .link_active         (link_active),
    .inject_arm          (inject_arm),
    .inject_pattern      (inject_pattern),
    .inject_done         (inject_done),
    .ecc_corrected       (ecc_corrected),
    .ecc_uncorrectable   (ecc_uncorrectable),
    .scrub_enable        (scrub_enable),
    .scrub_fixed         (scrub_fixed),
    .port_events         (port_events),
    .router_events       (router_events),
    .unit_mismatch       (tmr_mismatch),
    .table_write         (table_write),
    .table_read          (table_read),
    .table_address       (table_address),
    .table_write_data    (table_write_data),
    .table_read_done     (table_read_done),
    .table_read_data     (table_read_data),
    .table_read_corrected (table_read_corrected),
    .table_read_uncorrectable (table_read_uncorrectable),
    .inject_available    (input_available[0]),
    .inject_read_valid   (input_read_valid[0]),
    .inject_read_vc      (input_read_vc[0]),
    .inject_read_ready   (input_read_ready[0]),
    .inject_data_valid   (input_data_valid[0]),
    .inject_data         (input_data[0]),
    .inject_data_vc      (input_data_vc[0]),
    .inject_data_error   (input_data_error[0]),
    .extract_valid       (output_valid[0]),
    .extract_vc          (output_vc[0]),
    .extract_word        (output_word[0]),
    .extract_pop         (output_fifo_pop[0]),
    .extract_release_valid (output_release_valid[0]),
    .extract_release_vc  (output_release_vc[0]),
    .extract_release_count (output_release_count[0])
  );

  assign port_up[0] = 1'b1;

endmodule
