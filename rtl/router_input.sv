// Router input port

module router_input
  import sibillini_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          input_up,
  input  logic [3:0]                    port_up,
  input  logic [VC_COUNT-1:0]           available,
  output logic                          read_valid,
  output logic [VC_BITS-1:0]            read_vc,
  input  logic                          read_ready,
  input  logic                          data_valid,
  input  word_t                         data,
  input  logic [VC_BITS-1:0]            data_vc,
  input  logic                          data_error,
  input  logic [3:0][VC_COUNT-1:0]      credit_ok,
  output logic [3:0]                    port_request,
  output logic [VC_BITS-1:0]            request_vc,
  input  logic                          port_grant,
  output logic [VC_COUNT-1:0]           route_request,
  output logic [VC_COUNT-1:0]           owning,
  output logic [VC_COUNT-1:0][1:0]      target,
  input  logic [VC_COUNT-1:0]           route_grant,
  output logic                          refused_valid,
  output logic [1:0]                    refused_port,
  output logic [VC_BITS-1:0]            refused_vc,
  output logic                          refund_valid,
  output logic [1:0]                    refund_port,
  output logic [VC_BITS-1:0]            refund_vc,
  output logic                          word_valid,
  output logic [1:0]                    word_port,
  output logic [VC_BITS-1:0]            word_vc,
  output word_t                         word,
  output logic                          lookup_request,
  output logic [7:0]                    lookup_address,
  input  logic                          lookup_ack,
  input  logic [1:0]                    lookup_port,
  input  logic                          lookup_delete,
  input  logic                          lookup_ok,
  output logic [4:0][VC_BITS:0]         event_count
);

  // Read data returns six stages after arbitration, so a VC that streams
  // has up to five words in flight past an end marker. Those words of the
  // next packet wait in the spill queue. Only one VC of the input may have
  // two or more speculative reads in flight, so the queue has one owner.
  // A VC may win its output while such reads are still in flight. It then
  // waits in REFILL, where those reads join the spill queue behind the words
  // already there and no new read is issued until the last one is in.
  localparam int STAGES = 6;
  localparam int SPILL_DEPTH = 5;
  localparam int SPILL_BITS = $clog2(SPILL_DEPTH + 1);
  localparam int INDEX_BITS = $clog2(SPILL_DEPTH);
  localparam int COUNT_BITS = $clog2(STAGES + 1);

  typedef enum logic [3:0] {
    VC_HEADER,
    VC_LOOKUP,
    VC_ROUTE,
    VC_HEAD,
    VC_FORWARD,
    VC_REFILL,
    VC_TAIL,
    VC_LAST,
    VC_EEP,
    VC_EEP_LAST,
    VC_DISCARD,
    VC_DISCARD_LAST
  } vc_state_t;

  typedef enum logic [2:0] {
    OP_HEADER,
    OP_FORWARD,
    OP_DISCARD,
    OP_HEAD,
    OP_TAIL,
    OP_EEP
  } op_kind_t;

  typedef struct packed {
    logic               valid;
    logic               dead;
    op_kind_t           kind;
    logic               read;
    logic               spill;
    logic               last;
    logic               granted;
    logic [VC_BITS-1:0] vc;
    logic [1:0]         port;
  } operation_t;

  localparam word_t EEP_WORD = {4'b1111, SYM_FILL, SYM_FILL, SYM_FILL, SYM_EEP};

  // end marker anywhere in a word
  function automatic logic word_end(input word_t value);
    logic found;
    found = 1'b0;
    for (int position = 0; position < 4; position++) begin
      if (value[32 + position] && ((value[8 * position +: 8] == SYM_EOP) || (value[8 * position +: 8] == SYM_EEP))) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  typedef struct packed {
    vc_state_t next;
    logic      invalid;
    logic      empty;
  } decode_t;

  // leading address byte
  function automatic decode_t decode_header(input logic first_flag, input logic [7:0] first_byte, input logic error, input logic last);
    decode_t result;
    result.invalid = 1'b0;
    result.empty = 1'b0;
    if (error) begin
      result.next = VC_DISCARD;
    end else if (first_flag) begin
      result.empty = 1'b1;
      result.next = last ? VC_HEADER : VC_DISCARD;
    end else if (first_byte < 8'd4) begin
      result.next = VC_ROUTE;
    end else if (first_byte < 8'd32) begin
      result.invalid = 1'b1;
      result.next = last ? VC_HEADER : VC_DISCARD;
    end else begin
      result.next = VC_LOOKUP;
    end
    return result;
  endfunction

  // bytes 1 to 3 of one word, then byte 0 of the next
  function automatic word_t realign(input logic [2:0] previous_flags, input logic [23:0] previous_bytes, input logic next_flag, input logic [7:0] next_byte);
    return {next_flag, previous_flags, next_byte, previous_bytes};
  endfunction

  // per-VC state
  vc_state_t [VC_COUNT-1:0] state;
  vc_state_t [VC_COUNT-1:0] state_next;
  logic [VC_COUNT-1:0]      delete;
  logic [VC_COUNT-1:0]      delete_next;
  logic [VC_COUNT-1:0][1:0] target_next;
  word_t [VC_COUNT-1:0]     held;
  logic [VC_COUNT-1:0]      held_last;

  // operation pipeline, stage 0 drives the read request
  operation_t [STAGES-1:0] stage;
  operation_t              issued;
  operation_t              current;

  // crossbar input register
  logic  in_valid;
  word_t in_word;
  logic  in_error;

  // spill queue
  word_t [SPILL_DEPTH-1:0]  spill_word;
  logic [SPILL_DEPTH-1:0]   spill_error;
  logic [SPILL_DEPTH-1:0]   spill_end;
  logic [INDEX_BITS-1:0]    push_index;
  logic [INDEX_BITS-1:0]    pop_index;
  logic [INDEX_BITS-1:0]    issue_index;
  logic [INDEX_BITS-1:0]    push_slot;
  logic [INDEX_BITS-1:0]    pop_slot;
  logic [INDEX_BITS-1:0]    issue_slot;
  logic [SPILL_BITS-1:0]    spill_count;
  logic [SPILL_BITS-1:0]    unissued_count;
  logic [VC_BITS-1:0]       spill_owner;

  // lookup handshake
  logic               lookup_busy;
  logic               lookup_stale;
  logic [VC_BITS-1:0] lookup_vc;
  logic               lookup_deliver;

  function automatic logic [INDEX_BITS-1:0] index_increment(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(SPILL_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // The index field is wider than the queue, so clamp it to an entry.
  function automatic logic [INDEX_BITS-1:0] index_slot(input logic [INDEX_BITS-1:0] index);
    return (index < INDEX_BITS'(SPILL_DEPTH)) ? index : '0;
  endfunction

  assign push_slot = index_slot(push_index);
  assign pop_slot = index_slot(pop_index);
  assign issue_slot = index_slot(issue_index);

  // count operations in flight per VC
  logic [VC_COUNT-1:0] inflight_any;
  logic [VC_COUNT-1:0] speculative_one;
  logic [VC_COUNT-1:0] speculative_two;
  logic [VC_COUNT-1:0] reads_ahead;

  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      logic [COUNT_BITS-1:0] speculative;
      inflight_any[vc] = 1'b0;
      reads_ahead[vc] = 1'b0;
      speculative = '0;
      for (int index = 0; index < STAGES; index++) begin
        if (stage[index].valid && (stage[index].vc == VC_BITS'(vc))) begin
          inflight_any[vc] = 1'b1;
          if (stage[index].read && !stage[index].dead && (stage[index].kind != OP_HEADER)) begin
            speculative = speculative + 1'b1;
          end
          if (stage[index].read && (index < STAGES - 1)) begin
            reads_ahead[vc] = 1'b1;
          end
        end
      end
      speculative_one[vc] = speculative != '0;
      speculative_two[vc] = speculative > COUNT_BITS'(1);
    end
  end

  // spill queue ownership
  logic [VC_COUNT-1:0] spill_has;
  logic [VC_COUNT-1:0] spill_unissued;
  logic [VC_COUNT-1:0] spill_blocks;
  logic [VC_COUNT-1:0] spill_risk;
  logic [VC_COUNT-1:0] speculate_ok;

  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      spill_has[vc] = (spill_count != '0) && (spill_owner == VC_BITS'(vc));
      spill_unissued[vc] = (unissued_count != '0) && (spill_owner == VC_BITS'(vc));
      spill_blocks[vc] = (spill_count != '0) && !((spill_owner == VC_BITS'(vc)) && (unissued_count == '0));
      spill_risk[vc] = speculative_two[vc] || (speculative_one[vc] && (state[vc] != VC_FORWARD) && (state[vc] != VC_DISCARD));
    end
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      logic others;
      others = 1'b0;
      for (int other = 0; other < VC_COUNT; other++) begin
        if (other != vc) begin
          others = others | spill_risk[other];
        end
      end
      speculate_ok[vc] = !speculative_one[vc] || (!spill_blocks[vc] && !others);
    end
  end

  // word at the crossbar input stage
  logic  live;
  logic  is_word;
  logic  present;
  word_t word_in;
  logic  error_in;
  logic  end_in;
  logic  end_first;
  vc_state_t current_state;

  assign current = stage[STAGES-1];
  assign live = current.valid && !current.dead && (input_up || (current.kind == OP_EEP));
  assign is_word = (current.kind == OP_HEADER) || (current.kind == OP_FORWARD) || (current.kind == OP_DISCARD);
  assign present = current.spill || (current.read && in_valid);
  assign word_in = current.spill ? spill_word[pop_slot] : in_word;
  assign error_in = current.spill ? spill_error[pop_slot] : in_error;
  assign end_in = current.spill ? spill_end[pop_slot] : (!in_error && word_end(in_word));
  assign end_first = word_in[32] && ((word_in[7:0] == SYM_EOP) || (word_in[7:0] == SYM_EEP));
  assign current_state = state[current.vc];

  // decide what the word does, from the registered state only
  logic word_event;
  logic do_push;
  logic do_capture;
  logic do_discard;
  logic do_forward;
  logic out_head;
  logic out_tail;
  logic out_eep;
  logic tail_by_spill;
  logic produce;
  logic make_eep;
  word_t out_word;

  always_comb begin
    word_event = live && is_word && present;
    do_push = 1'b0;
    do_capture = 1'b0;
    do_discard = 1'b0;
    do_forward = 1'b0;
    if (word_event) begin
      case (current_state)
        VC_HEADER: begin
          do_push = !current.spill && spill_has[current.vc];
          do_capture = !do_push;
        end
        VC_DISCARD: begin
          do_push = !current.spill && spill_has[current.vc];
          do_discard = !do_push;
        end
        VC_DISCARD_LAST: begin
          do_push = !current.spill;
          do_discard = current.spill;
        end
        VC_FORWARD: begin
          do_forward = 1'b1;
        end
        VC_REFILL, VC_LAST: begin
          do_push = !current.spill;
          do_forward = current.spill;
        end
        default: begin
          do_push = !current.spill;
        end
      endcase
    end
    out_head = live && (current.kind == OP_HEAD) && ((current_state == VC_FORWARD) || (current_state == VC_LAST));
    out_tail = live && (current.kind == OP_TAIL) && (current_state == VC_LAST);
    tail_by_spill = word_event && !current.spill && (current_state == VC_TAIL) && current.granted && (current.port == target[current.vc]);
    out_eep = live && (current.kind == OP_EEP) && (current_state == VC_EEP_LAST);
    produce = (do_forward || out_head || out_tail || tail_by_spill || out_eep) && port_up[current.port];
    make_eep = out_eep || (do_forward && error_in);
    if (make_eep) begin
      out_word = EEP_WORD;
    end else if (out_head) begin
      out_word = held[current.vc];
    end else if (out_tail || tail_by_spill) begin
      out_word = realign(held[current.vc][35:33], held[current.vc][31:8], 1'b1, SYM_FILL);
    end else if (delete[current.vc]) begin
      out_word = realign(held[current.vc][35:33], held[current.vc][31:8], word_in[32], word_in[7:0]);
    end else begin
      out_word = word_in;
    end
  end

  // crossbar word and credit refunds
  assign word_valid = produce;
  assign word_port = current.port;
  assign word_vc = current.vc;
  assign word = out_word;
  assign refund_valid = current.valid && current.granted && !produce;
  assign refund_port = current.port;
  assign refund_vc = current.vc;

  // header decode at the crossbar stage and at the spill queue head
  decode_t stage_header;
  decode_t spill_header;

  assign stage_header = decode_header(word_in[32], word_in[7:0], error_in, end_in);
  assign spill_header = decode_header(spill_word[pop_slot][32], spill_word[pop_slot][7:0], spill_error[pop_slot], spill_end[pop_slot]);

  // issue side: what each VC wants to do next
  logic [VC_COUNT-1:0] block_now;
  logic [VC_COUNT-1:0] want;
  logic [VC_COUNT-1:0] want_grant;
  logic [VC_COUNT-1:0] want_read;
  logic [VC_COUNT-1:0] want_spill;
  logic [VC_COUNT-1:0] want_last;
  op_kind_t [VC_COUNT-1:0] want_kind;

  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      logic sendable;
      logic readable;
      block_now[vc] = live && is_word && present && end_in && (current.vc == VC_BITS'(vc));
      sendable = port_up[target[vc]] && credit_ok[target[vc]][vc];
      readable = available[vc] && speculate_ok[vc] && !block_now[vc];
      want[vc] = 1'b0;
      want_grant[vc] = 1'b0;
      want_read[vc] = 1'b0;
      want_spill[vc] = 1'b0;
      want_last[vc] = 1'b0;
      want_kind[vc] = OP_HEADER;
      case (state[vc])
        VC_HEADER: begin
          want_kind[vc] = OP_HEADER;
          if (input_up && !inflight_any[vc] && available[vc] && !spill_has[vc]) begin
            want[vc] = 1'b1;
            want_read[vc] = 1'b1;
          end
        end
        VC_HEAD: begin
          want_kind[vc] = OP_HEAD;
          want[vc] = input_up && sendable;
          want_grant[vc] = 1'b1;
          want_last[vc] = held_last[vc];
        end
        VC_FORWARD: begin
          want_kind[vc] = OP_FORWARD;
          want_grant[vc] = 1'b1;
          if (input_up && sendable) begin
            if (spill_unissued[vc]) begin
              want[vc] = 1'b1;
              want_spill[vc] = 1'b1;
              want_last[vc] = spill_end[issue_slot];
            end else if (readable) begin
              want[vc] = 1'b1;
              want_read[vc] = 1'b1;
            end
          end
        end
        VC_REFILL: begin
          want_kind[vc] = OP_FORWARD;
          want_grant[vc] = 1'b1;
          if (input_up && sendable && spill_unissued[vc]) begin
            want[vc] = 1'b1;
            want_spill[vc] = 1'b1;
            want_last[vc] = spill_end[issue_slot];
          end
        end
        VC_TAIL: begin
          want_kind[vc] = OP_TAIL;
          want[vc] = input_up && sendable && !(tail_by_spill && (current.vc == VC_BITS'(vc)));
          want_grant[vc] = 1'b1;
          want_last[vc] = 1'b1;
        end
        VC_EEP: begin
          want_kind[vc] = OP_EEP;
          want[vc] = sendable;
          want_grant[vc] = 1'b1;
          want_last[vc] = 1'b1;
        end
        VC_DISCARD: begin
          want_kind[vc] = OP_DISCARD;
          if (input_up) begin
            if (spill_unissued[vc]) begin
              want[vc] = 1'b1;
              want_spill[vc] = 1'b1;
              want_last[vc] = spill_end[issue_slot];
            end else if (readable && !spill_has[vc]) begin
              want[vc] = 1'b1;
              want_read[vc] = 1'b1;
            end
          end
        end
        default: begin
          want[vc] = 1'b0;
        end
      endcase
    end
  end

  // pick one VC, then ask its output
  logic [VC_COUNT-1:0] pick;
  logic [VC_BITS-1:0]  chosen;
  logic                issue;

  round_robin_arbiter #(
    .WIDTH (VC_COUNT)
  ) u_vc_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (want),
    .advance (issue),
    .grant   (pick)
  );

  always_comb begin
    chosen = '0;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      if (pick[vc]) begin
        chosen = VC_BITS'(vc);
      end
    end
  end

  always_comb begin
    port_request = '0;
    if ((want != '0) && want_grant[chosen]) begin
      port_request[target[chosen]] = 1'b1;
    end
  end

  assign request_vc = chosen;
  assign issue = (want != '0) && (!want_grant[chosen] || port_grant);

  always_comb begin
    issued.valid = issue;
    issued.dead = 1'b0;
    issued.kind = want_kind[chosen];
    issued.read = want_read[chosen];
    issued.spill = want_spill[chosen];
    issued.last = want_last[chosen];
    issued.granted = want_grant[chosen];
    issued.vc = chosen;
    issued.port = target[chosen];
  end

  // advance the pipeline; a refused read leaves a bubble
  logic accepted;

  assign read_valid = stage[0].valid && stage[0].read;
  assign read_vc = stage[0].vc;
  assign accepted = !(stage[0].read && !read_ready);
  assign refused_valid = stage[0].valid && stage[0].granted && !accepted;
  assign refused_port = stage[0].port;
  assign refused_vc = stage[0].vc;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= '0;
    end else begin
      stage[0] <= issued;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index - 1];
        stage[index].dead <= stage[index - 1].dead || (!input_up && (stage[index - 1].kind != OP_EEP));
      end
      stage[1].valid <= stage[0].valid && accepted;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_word <= '0;
      in_error <= 1'b0;
    end else begin
      in_valid <= data_valid;
      if (data_valid) begin
        in_word <= data;
        in_error <= data_error;
      end
    end
  end

  // A header waiting at the spill queue head is taken in place, without
  // a trip through the pipeline.
  logic [VC_COUNT-1:0] spill_inflight;
  logic [VC_COUNT-1:0] spill_capture;
  logic                capture_any;

  always_comb begin
    capture_any = 1'b0;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      spill_inflight[vc] = 1'b0;
      for (int index = 0; index < STAGES; index++) begin
        if (stage[index].valid && stage[index].spill && (stage[index].vc == VC_BITS'(vc))) begin
          spill_inflight[vc] = 1'b1;
        end
      end
      spill_capture[vc] = input_up && (state[vc] == VC_HEADER) && spill_has[vc] && !spill_inflight[vc];
      capture_any = capture_any | spill_capture[vc];
    end
  end

  // next state of every VC: issue first, then the crossbar stage, then
  // link, lookup and ownership events
  logic [VC_COUNT-1:0] route_down;

  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      vc_state_t after_issue;
      vc_state_t after_stage;
      logic here;

      // issue
      after_issue = state[vc];
      if (issue && (chosen == VC_BITS'(vc))) begin
        case (state[vc])
          VC_HEAD: after_issue = want_last[vc] ? VC_LAST : VC_REFILL;
          VC_FORWARD: after_issue = want_last[vc] ? VC_LAST : VC_FORWARD;
          VC_REFILL: after_issue = want_last[vc] ? VC_LAST : VC_REFILL;
          VC_TAIL: after_issue = VC_LAST;
          VC_EEP: after_issue = VC_EEP_LAST;
          VC_DISCARD: after_issue = want_last[vc] ? VC_DISCARD_LAST : VC_DISCARD;
          default: after_issue = state[vc];
        endcase
      end
      if ((after_issue == VC_REFILL) && !reads_ahead[vc]) begin
        after_issue = VC_FORWARD;
      end

      // crossbar stage
      here = live && (current.vc == VC_BITS'(vc));
      after_stage = after_issue;
      target_next[vc] = target[vc];
      delete_next[vc] = delete[vc];
      if (spill_capture[vc]) begin
        after_stage = spill_header.next;
        target_next[vc] = spill_word[pop_slot][1:0];
        delete_next[vc] = 1'b1;
      end else if (here) begin
        if (do_capture) begin
          after_stage = stage_header.next;
          target_next[vc] = word_in[1:0];
          delete_next[vc] = 1'b1;
        end else if (do_discard && end_in) begin
          after_stage = VC_HEADER;
        end else if (do_forward && error_in) begin
          after_stage = (after_issue == VC_LAST) ? VC_DISCARD_LAST : VC_DISCARD;
        end else if (do_forward && end_in) begin
          after_stage = (delete[vc] && !end_first) ? VC_TAIL : VC_HEADER;
        end else if ((current.kind == OP_HEAD) && current.last && ((current_state == VC_FORWARD) || (current_state == VC_LAST) || (current_state == VC_DISCARD_LAST))) begin
          after_stage = VC_HEADER;
        end else if ((current.kind == OP_TAIL) && ((current_state == VC_LAST) || (current_state == VC_DISCARD_LAST))) begin
          after_stage = VC_HEADER;
        end else if (out_eep || tail_by_spill) begin
          after_stage = VC_HEADER;
        end
      end

      // link, lookup and ownership; a header captured now is checked
      // against its own output in the next cycle
      state_next[vc] = after_stage;
      route_down[vc] = 1'b0;
      if (!input_up) begin
        case (after_stage)
          VC_FORWARD, VC_REFILL, VC_TAIL, VC_LAST, VC_EEP: begin
            state_next[vc] = port_up[target[vc]] ? VC_EEP : VC_HEADER;
          end
          VC_EEP_LAST: begin
            state_next[vc] = port_up[target[vc]] ? VC_EEP_LAST : VC_HEADER;
          end
          default: begin
            state_next[vc] = VC_HEADER;
          end
        endcase
      end else if (!port_up[target[vc]] && !(here && do_capture) && !spill_capture[vc] && (after_stage != VC_HEADER) && (after_stage != VC_LOOKUP) && (after_stage != VC_DISCARD) && (after_stage != VC_DISCARD_LAST)) begin
        case (after_stage)
          VC_ROUTE: begin
            state_next[vc] = held_last[vc] ? VC_HEADER : VC_DISCARD;
            route_down[vc] = 1'b1;
          end
          VC_HEAD: state_next[vc] = held_last[vc] ? VC_HEADER : VC_DISCARD;
          VC_FORWARD, VC_REFILL: state_next[vc] = VC_DISCARD;
          VC_LAST: state_next[vc] = VC_DISCARD_LAST;
          default: state_next[vc] = VC_HEADER;
        endcase
      end else if (lookup_deliver && (lookup_vc == VC_BITS'(vc)) && (after_stage == VC_LOOKUP)) begin
        if (lookup_ok) begin
          state_next[vc] = VC_ROUTE;
          target_next[vc] = lookup_port;
          delete_next[vc] = lookup_delete;
        end else begin
          state_next[vc] = held_last[vc] ? VC_HEADER : VC_DISCARD;
        end
      end else if (route_grant[vc] && (after_stage == VC_ROUTE)) begin
        if (!delete[vc]) begin
          state_next[vc] = VC_HEAD;
        end else begin
          state_next[vc] = held_last[vc] ? VC_TAIL : (reads_ahead[vc] ? VC_REFILL : VC_FORWARD);
        end
      end
    end
  end

  // per-VC registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= {VC_COUNT{VC_HEADER}};
      target <= '0;
      delete <= '0;
      held <= '0;
      held_last <= '0;
    end else begin
      state <= state_next;
      target <= target_next;
      delete <= delete_next;
      if (do_capture || (do_forward && !error_in)) begin
        held[current.vc] <= word_in;
        held_last[current.vc] <= end_in;
      end
      if (capture_any) begin
        held[spill_owner] <= spill_word[pop_slot];
        held_last[spill_owner] <= spill_end[pop_slot];
      end
    end
  end

  // VC status toward the outputs
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      owning[vc] = (state[vc] == VC_HEAD) || (state[vc] == VC_FORWARD) || (state[vc] == VC_REFILL) || (state[vc] == VC_TAIL) || (state[vc] == VC_LAST) || (state[vc] == VC_EEP) || (state[vc] == VC_EEP_LAST);
      route_request[vc] = input_up && (state[vc] == VC_ROUTE) && port_up[target[vc]];
    end
  end

  // spill queue
  logic do_pop;
  logic spill_issue;

  assign do_pop = (live && current.spill) || capture_any;
  assign spill_issue = issue && issued.spill;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      spill_word <= '0;
      spill_error <= '0;
      spill_end <= '0;
      push_index <= '0;
      pop_index <= '0;
      issue_index <= '0;
      spill_count <= '0;
      unissued_count <= '0;
      spill_owner <= '0;
    end else if (!input_up) begin
      push_index <= '0;
      pop_index <= '0;
      issue_index <= '0;
      spill_count <= '0;
      unissued_count <= '0;
    end else begin
      if (do_push) begin
        spill_word[push_slot] <= in_word;
        spill_error[push_slot] <= in_error;
        spill_end[push_slot] <= end_in;
        push_index <= index_increment(push_index);
        spill_owner <= current.vc;
      end
      if (do_pop) begin
        pop_index <= index_increment(pop_index);
      end
      if (spill_issue || capture_any) begin
        issue_index <= index_increment(issue_index);
      end
      spill_count <= spill_count + SPILL_BITS'(do_push) - SPILL_BITS'(do_pop);
      unissued_count <= unissued_count + SPILL_BITS'(do_push) - SPILL_BITS'(spill_issue) - SPILL_BITS'(capture_any);
    end
  end

  spill_room : assert property (@(posedge clk) disable iff (!reset_n)
    do_push |-> (spill_count < SPILL_BITS'(SPILL_DEPTH)));

  spill_single_owner : assert property (@(posedge clk) disable iff (!reset_n)
    (do_push && (spill_count != '0)) |-> (spill_owner == current.vc));

  spill_order : assert property (@(posedge clk) disable iff (!reset_n)
    (live && current.spill) |-> ((spill_count != '0) && (spill_owner == current.vc) && !capture_any));

  spill_state : assert property (@(posedge clk) disable iff (!reset_n)
    (live && current.spill) |-> ((current_state == VC_HEADER) || (current_state == VC_FORWARD) || (current_state == VC_REFILL) || (current_state == VC_LAST) || (current_state == VC_DISCARD) || (current_state == VC_DISCARD_LAST)));

  head_after_refill : assert property (@(posedge clk) disable iff (!reset_n)
    (live && (current.kind == OP_HEAD)) |-> (current_state != VC_REFILL));

  forward_granted : assert property (@(posedge clk) disable iff (!reset_n)
    do_forward |-> current.granted);

  data_order : assert property (@(posedge clk) disable iff (!reset_n)
    (data_valid && stage[STAGES-2].valid && stage[STAGES-2].read && !stage[STAGES-2].dead) |-> (data_vc == stage[STAGES-2].vc));

  // routing table lookups, one at a time
  logic [VC_COUNT-1:0] lookup_waiting;
  logic [VC_BITS-1:0]  lookup_pick;

  always_comb begin
    lookup_pick = '0;
    for (int vc = VC_COUNT - 1; vc >= 0; vc--) begin
      lookup_waiting[vc] = state[vc] == VC_LOOKUP;
      if (lookup_waiting[vc]) begin
        lookup_pick = VC_BITS'(vc);
      end
    end
  end

  assign lookup_deliver = lookup_busy && lookup_ack && !lookup_stale;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lookup_busy <= 1'b0;
      lookup_stale <= 1'b0;
      lookup_vc <= '0;
      lookup_request <= 1'b0;
      lookup_address <= '0;
    end else if (lookup_busy) begin
      if (lookup_ack) begin
        lookup_busy <= 1'b0;
        lookup_stale <= 1'b0;
        lookup_request <= 1'b0;
      end else if (!input_up) begin
        lookup_stale <= 1'b1;
      end
    end else if (input_up && (lookup_waiting != '0)) begin
      lookup_busy <= 1'b1;
      lookup_vc <= lookup_pick;
      lookup_request <= 1'b1;
      lookup_address <= held[lookup_pick][7:0];
    end
  end

  // events of this input
  always_comb begin
    event_count = '0;
    event_count[0] = (VC_BITS + 1)'(do_capture && stage_header.invalid) + (VC_BITS + 1)'(capture_any && spill_header.invalid);
    event_count[1] = (VC_BITS + 1)'(lookup_deliver && !lookup_ok && input_up);
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      event_count[2] = event_count[2] + (VC_BITS + 1)'(route_down[vc]);
    end
    event_count[3] = (VC_BITS + 1)'(do_capture && stage_header.empty) + (VC_BITS + 1)'(capture_any && spill_header.empty);
    event_count[4] = (VC_BITS + 1)'(produce && make_eep);
  end

endmodule
