// Frame receiver

module frame_receiver
  import sibillini_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       link_up,
  input  logic                       rx_word_valid,
  input  word_t                      rx_word,
  output logic                       buffer_write_valid,
  output logic [VC_BITS-1:0]         buffer_write_vc,
  output word_t                      buffer_write_word,
  output logic                       buffer_commit,
  output logic                       buffer_abort,
  output logic [VC_BITS-1:0]         buffer_frame_vc,
  input  logic [VC_COUNT-1:0]        buffer_region_full,
  input  logic                       buffer_freed_valid,
  input  logic [VC_BITS-1:0]         buffer_freed_vc,
  output logic                       control_ack,
  output logic                       control_nack,
  output logic                       control_fct,
  output logic [VC_BITS-1:0]         control_vc,
  output logic [7:0]                 control_value,
  output logic [7:0]                 expected_sequence,
  output logic                       ack_pending,
  input  logic                       ack_sent,
  output logic                       nack_pending,
  input  logic                       nack_sent,
  output logic [VC_COUNT-1:0]        credit_changed,
  output logic [VC_COUNT-1:0][7:0]   credit_count,
  input  logic                       fct_sent,
  input  logic [VC_BITS-1:0]         fct_sent_vc,
  output logic                       frame_error,
  output logic                       control_error
);

  localparam int LENGTH_BITS = $clog2(MAX_FRAME + 1);

  // word fields
  logic [3:0] word_k;
  logic [7:0] byte0;
  logic [7:0] byte1;
  logic [7:0] byte2;
  logic [7:0] byte3;
  logic       control_code;
  logic       control_good;
  logic       vc_in_range;
  logic       needs_vc;

  assign word_k = rx_word[35:32];
  assign byte0 = rx_word[7:0];
  assign byte1 = rx_word[15:8];
  assign byte2 = rx_word[23:16];
  assign byte3 = rx_word[31:24];

  // every K28 code in byte 0 is a control word
  assign control_code = word_k[0] && (byte0[4:0] == 5'h1C);
  assign control_good = (word_k[3:1] == 3'b000) && (byte3 == control_check(byte0, byte1, byte2));
  assign vc_in_range = byte1 < 8'(VC_COUNT);
  assign needs_vc = (byte0 == SYM_SDF) || (byte0 == SYM_FCT);

  // decode stage
  logic  decoded_data;
  logic  decoded_sdf;
  logic  decoded_edf;
  logic  decoded_ack;
  logic  decoded_nack;
  logic  decoded_fct;
  logic  decoded_bad;
  word_t decoded_word;
  logic  accepted;
  logic  control_usable;

  assign accepted = link_up && rx_word_valid;
  assign control_usable = accepted && control_code && control_good && (vc_in_range || !needs_vc);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decoded_data <= 1'b0;
      decoded_sdf <= 1'b0;
      decoded_edf <= 1'b0;
      decoded_ack <= 1'b0;
      decoded_nack <= 1'b0;
      decoded_fct <= 1'b0;
      decoded_bad <= 1'b0;
      decoded_word <= '0;
    end else begin
      decoded_data <= accepted && !control_code;
      decoded_sdf <= control_usable && (byte0 == SYM_SDF);
      decoded_edf <= control_usable && (byte0 == SYM_EDF);
      decoded_ack <= control_usable && (byte0 == SYM_ACK);
      decoded_nack <= control_usable && (byte0 == SYM_NACK);
      decoded_fct <= control_usable && (byte0 == SYM_FCT);
      decoded_bad <= accepted && control_code && !(control_good && (vc_in_range || !needs_vc));
      decoded_word <= rx_word;
    end
  end

  assign control_ack = decoded_ack;
  assign control_nack = decoded_nack;
  assign control_fct = decoded_fct;
  assign control_vc = decoded_word[8 +: VC_BITS];
  assign control_value = decoded_word[23:16];

  // frame state
  logic                   in_frame;
  logic                   discarding;
  logic [VC_BITS-1:0]     frame_vc;
  logic [7:0]             frame_sequence;
  logic [15:0]            frame_crc;
  logic [LENGTH_BITS-1:0] frame_length;
  logic                   frame_fault;
  logic [7:0]             expected;
  logic                   nack_outstanding;

  logic                   in_frame_next;
  logic                   discarding_next;
  logic [VC_BITS-1:0]     frame_vc_next;
  logic [7:0]             frame_sequence_next;
  logic [15:0]            frame_crc_next;
  logic [LENGTH_BITS-1:0] frame_length_next;
  logic                   frame_fault_next;
  logic [7:0]             expected_next;
  logic                   write_next;
  logic                   commit_next;
  logic                   abort_next;
  logic                   error_next;
  logic                   quiet_next;
  logic                   ack_request;

  // frame checks at the EDF
  logic [7:0] sequence_lag;
  logic       duplicate;
  logic       frame_good;
  logic       late_overflow;
  logic       write_room;

  assign sequence_lag = expected - frame_sequence;
  assign duplicate = (sequence_lag != 8'd0) && !sequence_lag[7];
  assign frame_good = (frame_crc == {decoded_word[15:8], decoded_word[23:16]}) && !frame_fault && (frame_length != '0);

  // a write presented while its region is full is counted against the frame
  assign late_overflow = buffer_write_valid && buffer_region_full[buffer_write_vc];
  assign write_room = !frame_fault && !late_overflow && (frame_length != LENGTH_BITS'(MAX_FRAME)) && !buffer_region_full[frame_vc];

  // frame reception
  always_comb begin
    in_frame_next = in_frame;
    discarding_next = discarding;
    frame_vc_next = frame_vc;
    frame_sequence_next = frame_sequence;
    frame_crc_next = frame_crc;
    frame_length_next = frame_length;
    frame_fault_next = frame_fault || late_overflow;
    expected_next = expected;
    write_next = 1'b0;
    commit_next = 1'b0;
    abort_next = 1'b0;
    error_next = 1'b0;
    quiet_next = 1'b0;
    ack_request = 1'b0;

    if (decoded_data) begin
      if (in_frame) begin
        if (write_room) begin
          write_next = 1'b1;
          frame_crc_next = crc16_word(frame_crc, decoded_word);
          frame_length_next = frame_length + 1'b1;
        end else begin
          frame_fault_next = 1'b1;
        end
      end else if (!discarding) begin
        error_next = 1'b1;
        discarding_next = 1'b1;
      end
    end

    // An SDF inside a frame drops the open frame without a NACK, because after a time-out it is often the
    // replay itself; a frame that is really missing shows at the next EDF or by the far end's time-out.
    if (decoded_sdf) begin
      if (in_frame) begin
        error_next = 1'b1;
        quiet_next = 1'b1;
        abort_next = 1'b1;
      end
      in_frame_next = 1'b1;
      discarding_next = 1'b0;
      frame_vc_next = decoded_word[8 +: VC_BITS];
      frame_sequence_next = decoded_word[23:16];
      frame_crc_next = crc16_header(decoded_word[15:8], decoded_word[23:16]);
      frame_length_next = '0;
      frame_fault_next = 1'b0;
    end

    if (decoded_edf) begin
      in_frame_next = 1'b0;
      discarding_next = 1'b0;
      if (in_frame) begin
        if (frame_good && (frame_sequence == expected)) begin
          commit_next = 1'b1;
          expected_next = expected + 8'd1;
          ack_request = 1'b1;
        end else if (frame_good && duplicate) begin
          abort_next = 1'b1;
          ack_request = 1'b1;
        end else begin
          abort_next = 1'b1;
          error_next = 1'b1;
        end
      end else if (!discarding) begin
        error_next = 1'b1;
      end
    end
  end

  // frame registers and buffer requests
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_frame <= 1'b0;
      discarding <= 1'b0;
      frame_vc <= '0;
      frame_sequence <= '0;
      frame_crc <= '0;
      frame_length <= '0;
      frame_fault <= 1'b0;
      expected <= '0;
      nack_outstanding <= 1'b0;
      ack_pending <= 1'b0;
      nack_pending <= 1'b0;
      buffer_write_valid <= 1'b0;
      buffer_write_vc <= '0;
      buffer_write_word <= '0;
      buffer_commit <= 1'b0;
      buffer_abort <= 1'b0;
      buffer_frame_vc <= '0;
      frame_error <= 1'b0;
      control_error <= 1'b0;
    end else if (!link_up) begin
      in_frame <= 1'b0;
      discarding <= 1'b0;
      frame_vc <= '0;
      frame_sequence <= '0;
      frame_crc <= '0;
      frame_length <= '0;
      frame_fault <= 1'b0;
      expected <= '0;
      nack_outstanding <= 1'b0;
      ack_pending <= 1'b0;
      nack_pending <= 1'b0;
      buffer_write_valid <= 1'b0;
      buffer_write_vc <= '0;
      buffer_write_word <= '0;
      buffer_commit <= 1'b0;
      buffer_abort <= 1'b0;
      buffer_frame_vc <= '0;
      frame_error <= 1'b0;
      control_error <= 1'b0;
    end else begin
      in_frame <= in_frame_next;
      discarding <= discarding_next;
      frame_vc <= frame_vc_next;
      frame_sequence <= frame_sequence_next;
      frame_crc <= frame_crc_next;
      frame_length <= frame_length_next;
      frame_fault <= frame_fault_next;
      expected <= expected_next;
      buffer_write_valid <= write_next;
      buffer_write_vc <= frame_vc;
      buffer_write_word <= decoded_word;
      buffer_commit <= commit_next;
      buffer_abort <= abort_next;
      buffer_frame_vc <= frame_vc;
      frame_error <= error_next;
      control_error <= decoded_bad;

      // one NACK per error until the expected frame arrives
      if (commit_next) begin
        nack_outstanding <= 1'b0;
        nack_pending <= 1'b0;
      end else if (error_next && !quiet_next && !nack_outstanding) begin
        nack_outstanding <= 1'b1;
        nack_pending <= 1'b1;
      end else if (nack_sent) begin
        nack_pending <= 1'b0;
      end

      if (ack_request) begin
        ack_pending <= 1'b1;
      end else if (ack_sent) begin
        ack_pending <= 1'b0;
      end
    end
  end

  assign expected_sequence = expected;

  // receive credit in units of 16 freed words
  logic [VC_COUNT-1:0][3:0] freed_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      freed_count <= '0;
      credit_count <= {VC_COUNT{8'(INITIAL_CREDIT)}};
      credit_changed <= '0;
    end else if (!link_up) begin
      freed_count <= '0;
      credit_count <= {VC_COUNT{8'(INITIAL_CREDIT)}};
      credit_changed <= '0;
    end else begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        if (buffer_freed_valid && (buffer_freed_vc == VC_BITS'(vc))) begin
          freed_count[vc] <= freed_count[vc] + 4'd1;
          if (freed_count[vc] == 4'd15) begin
            credit_count[vc] <= credit_count[vc] + 8'd1;
          end
        end
        if (buffer_freed_valid && (buffer_freed_vc == VC_BITS'(vc)) && (freed_count[vc] == 4'd15)) begin
          credit_changed[vc] <= 1'b1;
        end else if (fct_sent && (fct_sent_vc == VC_BITS'(vc))) begin
          credit_changed[vc] <= 1'b0;
        end
      end
    end
  end

endmodule
