// SpaceFibre frame layer

module frame_layer
  import sibillini_pkg::*;
(
  input  logic clk,
  input  logic [2:0] reset_copy_n,
  input  logic reset_n,
  input  logic link_active,
  output logic link_restart,
  input  logic rx_word_valid,
  input  word_t rx_word,
  output logic tx_write,
  output word_t tx_word,
  input  logic [3:0] tx_free,
  output logic buffer_write_valid,
  output logic [VC_BITS-1:0] buffer_write_vc,
  output word_t buffer_write_word,
  output logic buffer_commit,
  output logic buffer_abort,
  output logic [VC_BITS-1:0] buffer_frame_vc,
  output logic buffer_flush,
  input  logic [VC_COUNT-1:0] buffer_region_full,
  input  logic buffer_freed_valid,
  input  logic [VC_BITS-1:0] buffer_freed_vc,
  output logic retry_read_valid,
  output logic [8:0] retry_read_address,
  input  logic retry_data_valid,
  input  word_t retry_data,
  input  logic retry_data_error,
  input  logic retry_data_end,
  input  logic retry_written_valid,
  input  logic [VC_BITS-1:0] retry_written_vc,
  input  logic retry_written_end,
  output logic retry_flush,
  output logic port_up,
  output logic release_valid,
  output logic [VC_BITS-1:0] release_vc,
  output logic [7:0] release_count,
  output logic [6:0] events,
  output logic tmr_mismatch
);

  logic link_up;
  logic link_loss;
  logic restart_request;

  logic               control_ack;
  logic               control_nack;
  logic               control_fct;
  logic [VC_BITS-1:0] control_vc;
  logic [7:0]         control_value;
  logic [7:0]         expected_sequence;
  logic               ack_pending;
  logic               ack_sent;
  logic               nack_pending;
  logic               nack_sent;
  logic [VC_COUNT-1:0] credit_changed;
  logic [VC_COUNT-1:0][7:0] credit_count;
  logic               fct_sent;
  logic [VC_BITS-1:0] fct_sent_vc;

  logic frame_error;
  logic control_error;
  logic nack_event;
  logic replay_event;
  logic ignored_event;
  logic eep_event;
  logic replay_from_nack;
  logic replay_first_write;

  // triplicated link state
  frame_link_state u_link_state (
    .clk             (clk),
    .reset_copy_n    (reset_copy_n),
    .reset_n         (reset_n),
    .link_active     (link_active),
    .restart_request (restart_request),
    .link_up         (link_up),
    .link_loss       (link_loss),
    .tmr_mismatch    (tmr_mismatch)
  );

  // receive side
  frame_receiver u_receiver (
    .clk                (clk),
    .reset_n            (reset_n),
    .link_up            (link_up),
    .rx_word_valid      (rx_word_valid),
    .rx_word            (rx_word),
    .buffer_write_valid (buffer_write_valid),
    .buffer_write_vc    (buffer_write_vc),
    .buffer_write_word  (buffer_write_word),
    .buffer_commit      (buffer_commit),
    .buffer_abort       (buffer_abort),
    .buffer_frame_vc    (buffer_frame_vc),
    .buffer_region_full (buffer_region_full),
    .buffer_freed_valid (buffer_freed_valid),
    .buffer_freed_vc    (buffer_freed_vc),
    .control_ack        (control_ack),
    .control_nack       (control_nack),
    .control_fct        (control_fct),
    .control_vc         (control_vc),
    .control_value      (control_value),
    .expected_sequence  (expected_sequence),
    .ack_pending        (ack_pending),
    .ack_sent           (ack_sent),
    .nack_pending       (nack_pending),
    .nack_sent          (nack_sent),
    .credit_changed     (credit_changed),
    .credit_count       (credit_count),
    .fct_sent           (fct_sent),
    .fct_sent_vc        (fct_sent_vc),
    .frame_error        (frame_error),
    .control_error      (control_error)
  );

  // transmit side
  frame_transmitter u_transmitter (
    .clk                 (clk),
    .reset_n             (reset_n),
    .link_up             (link_up),
    .tx_write            (tx_write),
    .tx_word             (tx_word),
    .tx_free             (tx_free),
    .retry_read_valid    (retry_read_valid),
    .retry_read_address  (retry_read_address),
    .retry_data_valid    (retry_data_valid),
    .retry_data          (retry_data),
    .retry_data_error    (retry_data_error),
    .retry_data_end      (retry_data_end),
    .retry_written_valid (retry_written_valid),
    .retry_written_vc    (retry_written_vc),
    .retry_written_end   (retry_written_end),
    .release_valid       (release_valid),
    .release_vc          (release_vc),
    .release_count       (release_count),
    .control_ack         (control_ack),
    .control_nack        (control_nack),
    .control_fct         (control_fct),
    .control_vc          (control_vc),
    .control_value       (control_value),
    .expected_sequence   (expected_sequence),
    .ack_pending         (ack_pending),
    .ack_sent            (ack_sent),
    .nack_pending        (nack_pending),
    .nack_sent           (nack_sent),
    .credit_changed      (credit_changed),
    .credit_count        (credit_count),
    .fct_sent            (fct_sent),
    .fct_sent_vc         (fct_sent_vc),
    .restart_request     (restart_request),
    .nack_event          (nack_event),
    .replay_event        (replay_event),
    .ignored_event       (ignored_event),
    .eep_event           (eep_event),
    .replay_from_nack    (replay_from_nack),
    .replay_first_write  (replay_first_write)
  );

  // link state to the router and buffers
  assign port_up = link_up;
  assign buffer_flush = !link_up;
  assign retry_flush = !link_up;
  assign link_restart = restart_request;

  assign events = {eep_event, ignored_event, control_error, link_loss, replay_event, nack_event, frame_error};

  // retry loop bound: the NACK at the crossing output in cycle 1, its first replayed word written by cycle 10
  logic rx_nack;
  logic first_write;

  assign rx_nack = rx_word_valid && rx_word[32] && (rx_word[7:0] == SYM_NACK);
  assign first_write = tx_write && replay_first_write;

  always_ff @(posedge clk) begin
    if (reset_n && link_up && $past(rx_nack, 9) && $past(replay_from_nack, 7)) begin
      retry_loop_bound : assert (first_write || $past(first_write, 1) || $past(first_write, 2) || $past(first_write, 3)
                                 || $past(first_write, 4) || $past(first_write, 5) || $past(first_write, 6)
                                 || $past(first_write, 7))
        else $error("first replayed word written more than 10 cycles after the NACK");
    end
  end

  // the transmit crossing FIFO is never written when full
  always_ff @(posedge clk) begin
    if (reset_n && tx_write) begin
      transmit_fifo_room : assert (tx_free != 4'd0)
        else $error("transmit crossing FIFO written while full");
    end
  end

endmodule
