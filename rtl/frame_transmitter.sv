// Frame transmitter and replay

module frame_transmitter
  import sibillini_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     link_up,
  output logic                     tx_write,
  output word_t                    tx_word,
  input  logic [3:0]               tx_free,
  output logic                     retry_read_valid,
  output logic [8:0]               retry_read_address,
  input  logic                     retry_data_valid,
  input  word_t                    retry_data,
  input  logic                     retry_data_error,
  input  logic                     retry_data_end,
  input  logic                     retry_written_valid,
  input  logic [VC_BITS-1:0]       retry_written_vc,
  input  logic                     retry_written_end,
  output logic                     release_valid,
  output logic [VC_BITS-1:0]       release_vc,
  output logic [7:0]               release_count,
  input  logic                     control_ack,
  input  logic                     control_nack,
  input  logic                     control_fct,
  input  logic [VC_BITS-1:0]       control_vc,
  input  logic [7:0]               control_value,
  input  logic [7:0]               expected_sequence,
  input  logic                     ack_pending,
  output logic                     ack_sent,
  input  logic                     nack_pending,
  output logic                     nack_sent,
  input  logic [VC_COUNT-1:0]      credit_changed,
  input  logic [VC_COUNT-1:0][7:0] credit_count,
  output logic                     fct_sent,
  output logic [VC_BITS-1:0]       fct_sent_vc,
  output logic                     restart_request,
  output logic                     nack_event,
  output logic                     replay_event,
  output logic                     ignored_event,
  output logic                     eep_event,
  output logic                     replay_from_nack,
  output logic                     replay_first_write
);

  localparam int OFFSET_BITS = $clog2(RETRY_REGION);
  localparam int COUNT_BITS = $clog2(RETRY_REGION + 1);
  localparam int WORDS_BITS = $clog2(MAX_FRAME + 1);
  localparam int INDEX_BITS = $clog2(FRAME_TABLE);
  localparam int WAIT_BITS = $clog2(FRAME_WAIT + 1);
  localparam int TIMER_BITS = $clog2(ACK_TIMEOUT);
  localparam int READ_LATENCY = 4;

  // 16 word times of 9.44 core cycles, rounded up
  localparam int REPEAT_INTERVAL = 152;
  localparam int REPEAT_BITS = $clog2(REPEAT_INTERVAL + 1);

  localparam word_t EEP_WORD = {4'b1111, SYM_FILL, SYM_FILL, SYM_FILL, SYM_EEP};

  typedef logic [OFFSET_BITS-1:0] offset_t;
  typedef logic [COUNT_BITS-1:0] count_t;
  typedef logic [INDEX_BITS-1:0] index_t;

  // region offset arithmetic
  function automatic offset_t offset_step(input offset_t value);
    if (value == offset_t'(RETRY_REGION - 1)) begin
      return '0;
    end
    return value + offset_t'(1);
  endfunction

  function automatic offset_t offset_add(input offset_t value, input count_t length);
    logic [9:0] sum;
    sum = 10'(value) + 10'(length);
    if (sum >= 10'(RETRY_REGION)) begin
      sum = sum - 10'(RETRY_REGION);
    end
    return offset_t'(sum);
  endfunction

  function automatic count_t offset_distance(input offset_t later, input offset_t earlier);
    logic [9:0] difference;
    difference = 10'(later) + 10'(RETRY_REGION) - 10'(earlier);
    if (difference >= 10'(RETRY_REGION)) begin
      difference = difference - 10'(RETRY_REGION);
    end
    return count_t'(difference);
  endfunction

  function automatic index_t index_add(input index_t value, input logic [7:0] step);
    logic [8:0] sum;
    sum = 9'(value) + 9'(step);
    if (sum >= 9'(FRAME_TABLE)) begin
      sum = sum - 9'(FRAME_TABLE);
    end
    return index_t'(sum);
  endfunction

  function automatic logic [8:0] region_address(input logic [VC_BITS-1:0] vc, input offset_t offset);
    return 9'(vc * RETRY_REGION) + 9'(offset);
  endfunction

  function automatic logic word_has_end(input word_t word);
    logic found;
    found = 1'b0;
    for (int position = 0; position < 4; position++) begin
      if (word[32 + position] && ((word[8 * position +: 8] == SYM_EOP) || (word[8 * position +: 8] == SYM_EEP))) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // per-VC queue and credit state
  offset_t              tail_offset [VC_COUNT];
  offset_t              send_offset [VC_COUNT];
  offset_t              release_offset [VC_COUNT];
  count_t               queued_count [VC_COUNT];
  count_t               end_count [VC_COUNT];
  logic [VC_COUNT-1:0]  skip_packet;
  logic [11:0]          credit_left [VC_COUNT];
  logic [7:0]           credit_limit [VC_COUNT];
  logic [1:0]           unacked [VC_COUNT];
  logic [WAIT_BITS-1:0] wait_count [VC_COUNT];

  // frame table
  logic [VC_BITS-1:0] table_vc [FRAME_TABLE];
  logic [7:0]         table_sequence [FRAME_TABLE];
  offset_t            table_start [FRAME_TABLE];
  count_t             table_length [FRAME_TABLE];

  // sequence numbers and table pointers
  logic [7:0] next_sequence;
  logic [7:0] ack_sequence;
  logic [7:0] release_sequence;
  index_t     head_index;
  index_t     tail_index;
  index_t     release_index;

  // frame being sent
  logic               frame_active;
  logic               frame_replay;
  logic               frame_sdf_sent;
  logic               frame_started;
  logic               frame_skip_start;
  logic               frame_skip;
  logic [VC_BITS-1:0] frame_vc;
  logic [7:0]         frame_sequence;
  logic [15:0]        frame_crc;
  logic [WORDS_BITS-1:0] frame_words;
  offset_t            frame_start;
  offset_t            frame_read_pointer;
  count_t             frame_span;
  count_t             frame_read_total;
  count_t             frame_length;
  count_t             frame_ends;

  // replay control
  logic   replay_active;
  logic   replay_first;
  logic   replay_start;
  logic   replay_by_nack;
  logic   replay_load;
  index_t replay_index;

  // retry buffer reads in flight
  logic [READ_LATENCY:0] read_pipe;
  offset_t               read_offset;
  logic                  hold_valid;
  word_t                 hold_word;

  // timers
  logic [TIMER_BITS-1:0]  ack_timer;
  logic [REPEAT_BITS-1:0] repeat_timer;
  logic [VC_BITS-1:0]     repeat_vc;
  logic [VC_BITS-1:0]     start_pointer;

  // credit left per VC
  logic [VC_COUNT-1:0] credit_ok;

  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      credit_ok[vc] = (credit_left[vc] != 12'd0) && !credit_left[vc][11];
    end
  end

  // link control words from the far end
  logic [7:0] outstanding;
  logic [7:0] control_offset;
  logic       ack_accept;
  logic       nack_accept;
  logic       timeout;

  assign outstanding = next_sequence - ack_sequence;
  assign control_offset = control_value - ack_sequence;
  assign ack_accept = control_ack && (control_offset < outstanding);
  assign nack_accept = control_nack && (control_offset <= outstanding);
  assign timeout = (outstanding != 8'd0) && (ack_timer == TIMER_BITS'(ACK_TIMEOUT - 1)) && !ack_accept && !nack_accept;

  // frame start eligibility
  logic [7:0]          table_used;
  logic [VC_COUNT-1:0] eligible;
  logic                start_found;
  logic [VC_BITS-1:0]  start_vc;

  assign table_used = next_sequence - release_sequence;

  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      eligible[vc] = (queued_count[vc] != '0)
                  && ((queued_count[vc] >= count_t'(MAX_FRAME)) || (end_count[vc] != '0) || (wait_count[vc] == WAIT_BITS'(FRAME_WAIT)))
                  && credit_ok[vc]
                  && (unacked[vc] < 2'd2)
                  && (table_used < 8'(FRAME_TABLE));
    end
  end

  // round robin from the VC after the last one started
  always_comb begin
    start_found = 1'b0;
    start_vc = '0;
    for (int step = 1; step <= VC_COUNT; step++) begin
      logic [VC_BITS-1:0] candidate;
      candidate = VC_BITS'((32'(start_pointer) + 32'(step)) % 32'(VC_COUNT));
      if (!start_found && eligible[candidate]) begin
        start_found = 1'b1;
        start_vc = candidate;
      end
    end
  end

  // reading the frame's words
  logic [11:0] frame_credit_left;
  logic        frame_credit_ok;
  logic        more_first;
  logic        more_to_read;
  logic        read_busy;
  logic        read_issue;
  logic        hold_take;

  assign frame_credit_left = credit_left[frame_vc];
  assign frame_credit_ok = !frame_credit_left[11] && (frame_credit_left > 12'(frame_words));
  assign more_first = (queued_count[frame_vc] != frame_read_total) && (frame_words != WORDS_BITS'(MAX_FRAME)) && (frame_skip || frame_credit_ok);
  assign more_to_read = frame_replay ? (frame_read_total != frame_length) : more_first;
  assign read_busy = |read_pipe;
  assign read_issue = link_up && frame_active && !replay_start && !read_busy && (!hold_valid || hold_take) && more_to_read;

  // returned words
  logic data_return;
  logic returned_end;
  logic word_accept;
  logic restart_now;
  logic eep_now;

  assign data_return = read_pipe[READ_LATENCY] && retry_data_valid && !replay_start;

  assign returned_end = retry_data_error ? retry_data_end : word_has_end(retry_data);
  assign word_accept = data_return && (frame_replay ? !retry_data_error : !frame_skip);
  assign restart_now = data_return && frame_replay && retry_data_error;
  assign eep_now = data_return && !frame_replay && !frame_skip && retry_data_error;

  // transmit FIFO room, counting the word written now
  logic [3:0] free_now;
  logic       room_first;
  logic       room_control;
  logic       room_normal;
  logic       fifo_empty;

  assign free_now = (tx_free > 4'(tx_write)) ? (tx_free - 4'(tx_write)) : 4'd0;
  assign room_first = free_now >= 4'd1;
  assign room_control = free_now >= 4'd2;
  assign room_normal = free_now >= 4'd3;
  assign fifo_empty = free_now == 4'(CROSSING_DEPTH);

  // frame words ready
  logic sdf_ready;
  logic data_ready;
  logic close_ready;
  logic edf_ready;
  logic cancel_now;

  assign sdf_ready = frame_active && !frame_sdf_sent && (frame_replay || hold_valid || !frame_skip_start);
  assign data_ready = frame_active && frame_sdf_sent && hold_valid;
  assign close_ready = frame_active && !read_busy && !hold_valid && !more_to_read;
  assign edf_ready = close_ready && frame_sdf_sent;
  assign cancel_now = link_up && !replay_start && close_ready && !frame_sdf_sent && !frame_replay;

  // transmit word selection in priority order
  logic               select_first;
  logic               select_nack;
  logic               select_ack;
  logic               select_fct;
  logic               select_sdf;
  logic               select_data;
  logic               select_edf;
  logic               select_repeat;
  logic               frame_turn;
  logic [VC_BITS-1:0] changed_vc;
  word_t              word_next;

  always_comb begin
    changed_vc = '0;
    for (int vc = VC_COUNT - 1; vc >= 0; vc--) begin
      if (credit_changed[vc]) begin
        changed_vc = VC_BITS'(vc);
      end
    end
  end

  assign select_first = link_up && !replay_start && replay_first && frame_active && frame_replay && !frame_sdf_sent && room_first;
  assign select_nack = link_up && !select_first && nack_pending && room_control;
  assign select_ack = link_up && !select_first && !nack_pending && ack_pending && room_control;
  assign select_fct = link_up && !select_first && !nack_pending && !ack_pending && (credit_changed != '0) && room_control;
  assign frame_turn = link_up && !replay_start && !select_first && !select_nack && !select_ack && !select_fct && room_normal;
  assign select_sdf = frame_turn && sdf_ready && !replay_first;
  assign select_data = frame_turn && !sdf_ready && data_ready;
  assign select_edf = frame_turn && !sdf_ready && !data_ready && edf_ready;
  assign select_repeat = link_up && (repeat_timer == REPEAT_BITS'(REPEAT_INTERVAL)) && fifo_empty
                      && !select_first && !select_nack && !select_ack && !select_fct && !select_sdf && !select_data && !select_edf;
  assign hold_take = select_data;

  always_comb begin
    word_next = control_word(SYM_FCT, 8'(repeat_vc), credit_count[repeat_vc]);
    if (select_first || select_sdf) begin
      word_next = control_word(SYM_SDF, 8'(frame_vc), frame_sequence);
    end else if (select_nack) begin
      word_next = control_word(SYM_NACK, 8'h00, expected_sequence);
    end else if (select_ack) begin
      word_next = control_word(SYM_ACK, 8'h00, expected_sequence - 8'd1);
    end else if (select_fct) begin
      word_next = control_word(SYM_FCT, 8'(changed_vc), credit_count[changed_vc]);
    end else if (select_data) begin
      word_next = hold_word;
    end else if (select_edf) begin
      word_next = control_word(SYM_EDF, frame_crc[15:8], frame_crc[7:0]);
    end
  end

  assign ack_sent = select_ack;
  assign nack_sent = select_nack;
  assign fct_sent = select_fct || select_repeat;
  assign fct_sent_vc = select_fct ? changed_vc : repeat_vc;

  // next replayed frame after an EDF
  logic [7:0] replay_following;
  logic       replay_behind;
  logic       replay_more;
  index_t     replay_next_index;

  assign replay_following = frame_sequence + 8'd1;
  assign replay_behind = (replay_following - ack_sequence) >= 8'd128;
  assign replay_more = (replay_behind ? ack_sequence : replay_following) != next_sequence;
  assign replay_next_index = replay_behind ? head_index : index_add(replay_index, 8'd1);

  // table entry loaded for a replay
  logic   load_now;
  index_t load_index;
  logic   frames_waiting;
  logic   append_now;
  logic   close_first;

  assign frames_waiting = ack_sequence != next_sequence;
  assign load_now = replay_start ? frames_waiting : replay_load;
  assign load_index = replay_start ? head_index : replay_index;
  assign append_now = select_edf && !frame_replay;
  assign close_first = append_now || cancel_now;

  // the closed frame's counts are written back in the next cycle, which holds off a new start
  logic writeback;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      writeback <= 1'b0;
    end else begin
      writeback <= link_up && close_first;
    end
  end
  assign replay_from_nack = replay_start && replay_by_nack && frames_waiting;

  // frame context
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame_active <= 1'b0;
      frame_replay <= 1'b0;
      frame_sdf_sent <= 1'b0;
      frame_started <= 1'b0;
      frame_skip_start <= 1'b0;
      frame_skip <= 1'b0;
      frame_vc <= '0;
      frame_sequence <= '0;
      frame_crc <= '0;
      frame_words <= '0;
      frame_start <= '0;
      frame_read_pointer <= '0;
      frame_span <= '0;
      frame_read_total <= '0;
      frame_length <= '0;
      frame_ends <= '0;
      replay_active <= 1'b0;
      replay_first <= 1'b0;
      replay_load <= 1'b0;
      replay_index <= '0;
      read_pipe <= '0;
      read_offset <= '0;
      hold_valid <= 1'b0;
      hold_word <= '0;
      start_pointer <= '0;
    end else if (!link_up) begin
      frame_active <= 1'b0;
      frame_replay <= 1'b0;
      frame_sdf_sent <= 1'b0;
      frame_started <= 1'b0;
      frame_skip_start <= 1'b0;
      frame_skip <= 1'b0;
      frame_vc <= '0;
      frame_sequence <= '0;
      frame_crc <= '0;
      frame_words <= '0;
      frame_start <= '0;
      frame_read_pointer <= '0;
      frame_span <= '0;
      frame_read_total <= '0;
      frame_length <= '0;
      frame_ends <= '0;
      replay_active <= 1'b0;
      replay_first <= 1'b0;
      replay_load <= 1'b0;
      replay_index <= '0;
      read_pipe <= '0;
      read_offset <= '0;
      hold_valid <= 1'b0;
      hold_word <= '0;
      start_pointer <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-1:0], read_issue};
      replay_load <= 1'b0;

      // reads and returned words
      if (read_issue) begin
        read_offset <= frame_read_pointer;
        frame_read_pointer <= offset_step(frame_read_pointer);
        frame_read_total <= frame_read_total + 1'b1;
      end

      if (word_accept) begin
        hold_valid <= 1'b1;
        hold_word <= retry_data_error ? EEP_WORD : retry_data;
      end else if (hold_take) begin
        hold_valid <= 1'b0;
      end

      if (data_return && !frame_replay) begin
        if (!frame_skip) begin
          frame_words <= frame_words + 1'b1;
          frame_span <= frame_span + 1'b1;
          if (!frame_started) begin
            frame_started <= 1'b1;
            frame_start <= read_offset;
          end
          if (retry_data_error) begin
            frame_skip <= !returned_end;
          end
        end else begin
          if (frame_started) begin
            frame_span <= frame_span + 1'b1;
          end
          if (returned_end) begin
            frame_skip <= 1'b0;
          end
        end
        if (returned_end) begin
          frame_ends <= frame_ends + 1'b1;
        end
      end

      // frame words written
      if (select_first || select_sdf) begin
        frame_sdf_sent <= 1'b1;
        frame_crc <= crc16_header(8'(frame_vc), frame_sequence);
      end else if (select_data) begin
        frame_crc <= crc16_word(frame_crc, hold_word);
      end

      if (select_first) begin
        replay_first <= 1'b0;
      end

      if (select_edf && frame_replay) begin
        frame_active <= 1'b0;
        replay_index <= replay_next_index;
        replay_load <= replay_more;
        replay_active <= replay_more;
      end

      if (close_first) begin
        frame_active <= 1'b0;
      end

      // replay start abandons the frame in progress
      if (replay_start) begin
        frame_active <= 1'b0;
        read_pipe <= '0;
        hold_valid <= 1'b0;
        replay_active <= frames_waiting;
        replay_first <= frames_waiting;
      end

      if (load_now) begin
        frame_active <= 1'b1;
        frame_replay <= 1'b1;
        frame_sdf_sent <= 1'b0;
        frame_started <= 1'b1;
        frame_skip_start <= 1'b0;
        frame_skip <= 1'b0;
        frame_vc <= table_vc[load_index];
        frame_sequence <= table_sequence[load_index];
        frame_words <= '0;
        frame_start <= table_start[load_index];
        frame_read_pointer <= table_start[load_index];
        frame_span <= '0;
        frame_read_total <= '0;
        frame_length <= table_length[load_index];
        frame_ends <= '0;
        replay_index <= load_index;
      end else if (!frame_active && !replay_active && !replay_start && !writeback && start_found) begin
        frame_active <= 1'b1;
        frame_replay <= 1'b0;
        frame_sdf_sent <= 1'b0;
        frame_started <= 1'b0;
        frame_skip_start <= skip_packet[start_vc];
        frame_skip <= skip_packet[start_vc];
        frame_vc <= start_vc;
        frame_sequence <= next_sequence;
        frame_words <= '0;
        frame_start <= send_offset[start_vc];
        frame_read_pointer <= send_offset[start_vc];
        frame_span <= '0;
        frame_read_total <= '0;
        frame_length <= '0;
        frame_ends <= '0;
        start_pointer <= start_vc;
      end
    end
  end

  // per-VC queue pointers, counts and credit
  logic [VC_COUNT-1:0] fct_taken;

  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      fct_taken[vc] = control_fct && (control_vc == VC_BITS'(vc)) && ((control_value - credit_limit[vc]) < 8'd128);
    end
  end

  // the credit increase is added one cycle after the FCT to keep the adder chain short
  logic [VC_COUNT-1:0] fct_added;
  logic [7:0]          fct_increase;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fct_added <= '0;
      fct_increase <= '0;
    end else begin
      fct_added <= link_up ? fct_taken : '0;
      fct_increase <= control_value - credit_limit[control_vc];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        tail_offset[vc] <= '0;
        send_offset[vc] <= '0;
        queued_count[vc] <= '0;
        end_count[vc] <= '0;
        credit_left[vc] <= 12'(INITIAL_CREDIT * CREDIT_UNIT);
        credit_limit[vc] <= 8'(INITIAL_CREDIT);
        wait_count[vc] <= '0;
      end
      skip_packet <= '0;
    end else if (!link_up) begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        tail_offset[vc] <= '0;
        send_offset[vc] <= '0;
        queued_count[vc] <= '0;
        end_count[vc] <= '0;
        credit_left[vc] <= 12'(INITIAL_CREDIT * CREDIT_UNIT);
        credit_limit[vc] <= 8'(INITIAL_CREDIT);
        wait_count[vc] <= '0;
      end
      skip_packet <= '0;
    end else begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        if (retry_written_valid && (retry_written_vc == VC_BITS'(vc))) begin
          tail_offset[vc] <= offset_step(tail_offset[vc]);
        end

        queued_count[vc] <= queued_count[vc]
                          + count_t'(retry_written_valid && (retry_written_vc == VC_BITS'(vc)))
                          - ((writeback && (frame_vc == VC_BITS'(vc))) ? frame_read_total : '0);
        end_count[vc] <= end_count[vc]
                       + count_t'(retry_written_valid && retry_written_end && (retry_written_vc == VC_BITS'(vc)))
                       - ((writeback && (frame_vc == VC_BITS'(vc))) ? frame_ends : '0);

        if (writeback && (frame_vc == VC_BITS'(vc))) begin
          send_offset[vc] <= frame_read_pointer;
          skip_packet[vc] <= frame_skip;
        end

        // an FCT behind the current count is stale
        credit_left[vc] <= credit_left[vc]
                         + (fct_added[vc] ? {fct_increase, 4'b0000} : 12'd0)
                         - ((writeback && (frame_vc == VC_BITS'(vc))) ? 12'(frame_words) : 12'd0);
        if (fct_taken[vc]) begin
          credit_limit[vc] <= control_value;
        end

        if ((queued_count[vc] == '0) || (frame_active && (frame_vc == VC_BITS'(vc)))) begin
          wait_count[vc] <= '0;
        end else if (wait_count[vc] != WAIT_BITS'(FRAME_WAIT)) begin
          wait_count[vc] <= wait_count[vc] + 1'b1;
        end
      end
    end
  end

  // release of acknowledged frames, one a cycle
  logic               pop_now;
  logic               pop_valid;
  logic [VC_BITS-1:0] pop_vc;
  offset_t            pop_end;

  assign pop_now = link_up && (release_sequence != ack_sequence);

  // table, sequence numbers and release
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 0; entry < FRAME_TABLE; entry++) begin
        table_vc[entry] <= '0;
        table_sequence[entry] <= '0;
        table_start[entry] <= '0;
        table_length[entry] <= '0;
      end
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        unacked[vc] <= '0;
        release_offset[vc] <= '0;
      end
      next_sequence <= '0;
      ack_sequence <= '0;
      release_sequence <= '0;
      head_index <= '0;
      tail_index <= '0;
      release_index <= '0;
      pop_valid <= 1'b0;
      pop_vc <= '0;
      pop_end <= '0;
      release_valid <= 1'b0;
      release_vc <= '0;
      release_count <= '0;
    end else if (!link_up) begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        unacked[vc] <= '0;
        release_offset[vc] <= '0;
      end
      next_sequence <= '0;
      ack_sequence <= '0;
      release_sequence <= '0;
      head_index <= '0;
      tail_index <= '0;
      release_index <= '0;
      pop_valid <= 1'b0;
      pop_vc <= '0;
      pop_end <= '0;
      release_valid <= 1'b0;
      release_vc <= '0;
      release_count <= '0;
    end else begin
      if (append_now) begin
        table_vc[tail_index] <= frame_vc;
        table_sequence[tail_index] <= frame_sequence;
        table_start[tail_index] <= frame_start;
        table_length[tail_index] <= frame_span;
        tail_index <= index_add(tail_index, 8'd1);
        next_sequence <= next_sequence + 8'd1;
      end

      if (ack_accept) begin
        ack_sequence <= control_value + 8'd1;
        head_index <= index_add(head_index, control_offset + 8'd1);
      end else if (nack_accept) begin
        ack_sequence <= control_value;
        head_index <= index_add(head_index, control_offset);
      end

      for (int vc = 0; vc < VC_COUNT; vc++) begin
        unacked[vc] <= unacked[vc]
                     + 2'(append_now && (frame_vc == VC_BITS'(vc)))
                     - 2'(pop_now && (table_vc[release_index] == VC_BITS'(vc)));
      end

      pop_valid <= pop_now;
      if (pop_now) begin
        pop_vc <= table_vc[release_index];
        pop_end <= offset_add(table_start[release_index], table_length[release_index]);
        release_index <= index_add(release_index, 8'd1);
        release_sequence <= release_sequence + 8'd1;
      end

      // words skipped between frames are released with the next frame of the VC
      release_valid <= pop_valid;
      release_vc <= pop_vc;
      release_count <= 8'(offset_distance(pop_end, release_offset[pop_vc]));
      if (pop_valid) begin
        release_offset[pop_vc] <= pop_end;
      end
    end
  end

  // ACK time-out, FCT repeats and replay start
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ack_timer <= '0;
      repeat_timer <= '0;
      repeat_vc <= '0;
      replay_start <= 1'b0;
      replay_by_nack <= 1'b0;
    end else if (!link_up) begin
      ack_timer <= '0;
      repeat_timer <= '0;
      repeat_vc <= '0;
      replay_start <= 1'b0;
      replay_by_nack <= 1'b0;
    end else begin
      if (ack_accept || nack_accept || timeout || (outstanding == 8'd0)) begin
        ack_timer <= '0;
      end else begin
        ack_timer <= ack_timer + 1'b1;
      end

      if (select_repeat) begin
        repeat_timer <= '0;
        repeat_vc <= (repeat_vc == VC_BITS'(VC_COUNT - 1)) ? '0 : repeat_vc + 1'b1;
      end else if (repeat_timer != REPEAT_BITS'(REPEAT_INTERVAL)) begin
        repeat_timer <= repeat_timer + 1'b1;
      end

      replay_start <= nack_accept || timeout;
      replay_by_nack <= nack_accept;
    end
  end

  // transmit word and events
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      tx_write <= 1'b0;
      tx_word <= '0;
      replay_first_write <= 1'b0;
      retry_read_valid <= 1'b0;
      retry_read_address <= '0;
      restart_request <= 1'b0;
      nack_event <= 1'b0;
      replay_event <= 1'b0;
      ignored_event <= 1'b0;
      eep_event <= 1'b0;
    end else begin
      tx_write <= select_first || select_nack || select_ack || select_fct || select_sdf || select_data || select_edf || select_repeat;
      tx_word <= word_next;
      replay_first_write <= select_first;
      retry_read_valid <= read_issue;
      retry_read_address <= region_address(frame_vc, frame_read_pointer);
      restart_request <= restart_now;
      nack_event <= select_nack;
      replay_event <= replay_start && frames_waiting;
      ignored_event <= link_up && ((control_ack && !ack_accept) || (control_nack && !nack_accept));
      eep_event <= eep_now;
    end
  end

  // returned data must line up with the reads
  always_ff @(posedge clk) begin
    if (reset_n && link_up && read_pipe[READ_LATENCY]) begin
      assert (retry_data_valid)
        else $error("retry buffer data did not return %0d cycles after the read", READ_LATENCY);
    end
  end

endmodule
