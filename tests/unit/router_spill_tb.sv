// Router spill queue testbench

`timescale 1ns/1ps

module router_spill_tb;

  import sibillini_pkg::*;

  localparam int SOURCE = 1;
  localparam int VC_A = 0;
  localparam int VC_B = 1;
  localparam int OUTPUT_A = 2;
  localparam int OUTPUT_B = 3;
  localparam int SPILL_DEPTH = 5;
  localparam int RELEASE_DELAY = 24;
  localparam int MAX_TRIALS = 12;

  // b's waiting word shows up with a's read this many words past the broken end word
  localparam int RELEASE_OFFSET = 5;

  localparam word_t EEP_WORD = {4'b1111, SYM_FILL, SYM_FILL, SYM_FILL, SYM_EEP};

  logic clk;
  logic reset_n;
  logic scan_enable;
  logic [3:0] port_up;
  logic [3:0][VC_COUNT-1:0] input_available;
  logic [3:0] input_read_valid;
  logic [3:0][VC_BITS-1:0] input_read_vc;
  logic [3:0] input_read_ready;
  logic [3:0] input_data_valid;
  word_t [3:0] input_data;
  logic [3:0][VC_BITS-1:0] input_data_vc;
  logic [3:0] input_data_error;
  logic [3:0] output_valid;
  logic [3:0][VC_BITS-1:0] output_vc;
  word_t [3:0] output_word;
  logic [3:0] output_fifo_pop;
  logic [3:0] output_release_valid;
  logic [3:0][VC_BITS-1:0] output_release_vc;
  logic [3:0][7:0] output_release_count;
  logic [3:0] lookup_request;
  logic [3:0][7:0] lookup_address;
  logic [4:0] events;

  router u_router (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_enable          (scan_enable),
    .port_up              (port_up),
    .input_available      (input_available),
    .input_read_valid     (input_read_valid),
    .input_read_vc        (input_read_vc),
    .input_read_ready     (input_read_ready),
    .input_data_valid     (input_data_valid),
    .input_data           (input_data),
    .input_data_vc        (input_data_vc),
    .input_data_error     (input_data_error),
    .output_valid         (output_valid),
    .output_vc            (output_vc),
    .output_word          (output_word),
    .output_fifo_pop      (output_fifo_pop),
    .output_release_valid (output_release_valid),
    .output_release_vc    (output_release_vc),
    .output_release_count (output_release_count),
    .lookup_request       (lookup_request),
    .lookup_address       (lookup_address),
    .lookup_ack           (4'b0),
    .lookup_port          (2'd0),
    .lookup_delete        (1'b0),
    .lookup_ok            (1'b0),
    .events               (events)
  );

  int errors = 0;
  longint cycle = 0;
  logic [4:0] events_seen = '0;
  int eep_events = 0;

  function automatic void fail(input string text);
    $display("[cycle %0d] ERROR %s", cycle, text);
    errors++;
  endfunction

  initial begin
    clk = 1'b0;
    forever #4.237 clk = !clk;
  end

  // receive buffers: committed words per input and VC, data four cycles after an accepted request
  word_t store[4][VC_COUNT][$];
  logic store_error[4][VC_COUNT][$];
  int visible[4][VC_COUNT];
  int requested[4][VC_COUNT];
  logic stage_valid[4][3];
  logic [VC_BITS-1:0] stage_vc[4][3];
  word_t stage_word[4][3];
  logic stage_error[4][3];

  // the request of this cycle is taken off at once, as the receive buffer does
  int readable[4][VC_COUNT];

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        input_available[port][v] = readable[port][v] > ((input_read_valid[port] && input_read_vc[port] == VC_BITS'(v)) ? 1 : 0);
      end
    end
  end

  // a read of VC a this far into its store opens the rest of VC b
  int release_index = -1;

  // write FIFOs and regions behind the outputs
  int fifo_count[4];
  longint popped_at[4][VC_COUNT][$];
  int release_round[4];

  // expected words and end markers per output and VC
  word_t expected_words[4][VC_COUNT][$];
  int expected_ends[4][VC_COUNT];
  int seen_ends[4][VC_COUNT];

  function automatic bit has_end(input word_t value);
    for (int b = 0; b < 4; b++) begin
      if (value[32 + b] && ((value[8 * b +: 8] == SYM_EOP) || (value[8 * b +: 8] == SYM_EEP))) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (reset_n) begin
      events_seen = events_seen | events;
      if (events[4]) eep_events++;
    end
    for (int port = 0; port < 4; port++) begin
      bit accepted;
      word_t word;
      logic error;
      int vc;

      // request accepted this cycle
      accepted = reset_n && input_read_valid[port] && input_read_ready[port];
      vc = int'(input_read_vc[port]);
      word = '0;
      error = 1'b0;
      if (accepted) begin
        if (requested[port][vc] >= visible[port][vc]) begin
          fail($sformatf("input %0d read VC %0d with no word available", port, vc));
        end
        else begin
          word = store[port][vc][requested[port][vc]];
          error = store_error[port][vc][requested[port][vc]];
        end
        if (port == SOURCE && vc == VC_A && requested[port][vc] == release_index) begin
          visible[SOURCE][VC_B] = store[SOURCE][VC_B].size();
          release_index = -1;
        end
        requested[port][vc]++;
      end
      input_data_valid[port] <= stage_valid[port][2];
      input_data_vc[port] <= stage_vc[port][2];
      input_data[port] <= stage_word[port][2];
      input_data_error[port] <= stage_valid[port][2] && stage_error[port][2];
      for (int stage = 2; stage > 0; stage--) begin
        stage_valid[port][stage] = stage_valid[port][stage - 1];
        stage_vc[port][stage] = stage_vc[port][stage - 1];
        stage_word[port][stage] = stage_word[port][stage - 1];
        stage_error[port][stage] = stage_error[port][stage - 1];
      end
      stage_valid[port][0] = accepted;
      stage_vc[port][0] = VC_BITS'(vc);
      stage_word[port][0] = word;
      stage_error[port][0] = error;
      for (int v = 0; v < VC_COUNT; v++) readable[port][v] <= visible[port][v] - requested[port][v];

      // one FIFO word drained a cycle, released to the region after a delay
      output_fifo_pop[port] <= 1'b0;
      if (fifo_count[port] > 0) begin
        fifo_count[port]--;
        output_fifo_pop[port] <= 1'b1;
      end
      if (reset_n && output_valid[port]) begin
        word_t wanted;
        fifo_count[port]++;
        popped_at[port][output_vc[port]].push_back(cycle);
        if (has_end(output_word[port])) seen_ends[port][output_vc[port]]++;
        if (expected_words[port][output_vc[port]].size() == 0) begin
          fail($sformatf("output %0d VC %0d: unexpected word %09h", port, output_vc[port], output_word[port]));
        end
        else begin
          wanted = expected_words[port][output_vc[port]].pop_front();
          if (wanted != output_word[port]) begin
            fail($sformatf("output %0d VC %0d: word %09h, expected %09h", port, output_vc[port], output_word[port], wanted));
          end
        end
      end
      output_release_valid[port] <= 1'b0;
      for (int i = 0; i < VC_COUNT; i++) begin
        int v;
        int count;
        v = (release_round[port] + i) % VC_COUNT;
        count = 0;
        while (count < 255 && popped_at[port][v].size() > 0 && cycle - popped_at[port][v][0] >= RELEASE_DELAY) begin
          void'(popped_at[port][v].pop_front());
          count++;
        end
        if (count > 0) begin
          output_release_valid[port] <= 1'b1;
          output_release_vc[port] <= VC_BITS'(v);
          output_release_count[port] <= 8'(count);
          release_round[port] = (v + 1) % VC_COUNT;
          break;
        end
      end
    end
  end

  // Count the cycles in which the spill queue of the input is full and a
  // returned read word of the other VC stands at the crossbar stage without
  // a push. The queue's head entry is then the one that the push index names.
  int full_cycles = 0;
  int full_other[SPILL_DEPTH];
  int pushes = 0;

  always @(posedge clk) begin
    if (reset_n) begin
      if (u_router.g_input[SOURCE].u_input.do_push) pushes++;
      if (u_router.g_input[SOURCE].u_input.spill_count == SPILL_DEPTH) full_cycles++;
      if ((u_router.g_input[SOURCE].u_input.spill_count == SPILL_DEPTH) &&
          u_router.g_input[SOURCE].u_input.in_valid &&
          !u_router.g_input[SOURCE].u_input.do_push &&
          (u_router.g_input[SOURCE].u_input.current.vc != u_router.g_input[SOURCE].u_input.spill_owner)) begin
        full_other[u_router.g_input[SOURCE].u_input.pop_slot]++;
      end
    end
  end

  // a packet with a path address, its end marker in the given byte of its last word
  task automatic add_packet(input int source, input int vc, input int destination, input int words, input int end_byte,
                            input bit broken, input int serial);
    logic [8:0] chars[$];
    logic [8:0] out_chars[$];
    word_t word;
    int kept;
    chars.push_back(9'(destination));
    for (int i = 1; i < 4 * (words - 1) + end_byte; i++) chars.push_back(9'((serial * 53 + i * 3 + vc * 128) & 255));
    chars.push_back({1'b1, SYM_EOP});
    for (int i = 0; i < chars.size(); i += 4) begin
      word = '0;
      for (int b = 0; b < 4; b++) begin
        logic [8:0] char_value;
        char_value = (i + b < chars.size()) ? chars[i + b] : {1'b1, SYM_FILL};
        word[8 * b +: 8] = char_value[7:0];
        word[32 + b] = char_value[8];
      end
      store[source][vc].push_back(word);
      store_error[source][vc].push_back(broken && (i + 4 >= chars.size()));
    end

    // The router drops the header byte. An uncorrectable end word is replaced
    // by an EEP word, with the bytes that it would have completed.
    kept = broken ? 4 * (words - 2) : chars.size() - 1;
    for (int i = 1; i <= kept; i++) out_chars.push_back(chars[i]);
    for (int i = 0; i < out_chars.size(); i += 4) begin
      word = '0;
      for (int b = 0; b < 4; b++) begin
        logic [8:0] char_value;
        char_value = (i + b < out_chars.size()) ? out_chars[i + b] : {1'b1, SYM_FILL};
        word[8 * b +: 8] = char_value[7:0];
        word[32 + b] = char_value[8];
      end
      expected_words[destination][vc].push_back(word);
    end
    if (broken) expected_words[destination][vc].push_back(EEP_WORD);
    expected_ends[destination][vc]++;
  endtask

  function automatic int pending_words();
    int total;
    total = 0;
    foreach (expected_words[o, v]) total += expected_words[o][v].size();
    return total;
  endfunction

  task automatic drain(input string name);
    longint deadline;
    deadline = cycle + 5000;
    while (pending_words() > 0 && cycle < deadline) @(posedge clk);
    if (pending_words() > 0) fail($sformatf("%s: %0d words never left the router", name, pending_words()));
    repeat (40) @(posedge clk);
  endtask

  // VC b forwards its first words and then waits for the rest, which show up
  // as the receive buffer takes a's fifth read past its broken end word. A
  // sixth read still issues while an uncorrectable end word stands at the
  // crossbar stage, so six words of a's next packet are in flight: one is
  // taken as the header, five fill the spill queue, and b's next read
  // returns while the queue is full.
  task automatic run_trial(input int trial, inout int serial);
    int end_index;
    int earlier[SPILL_DEPTH];
    int gained;
    foreach (full_other[entry]) earlier[entry] = full_other[entry];
    add_packet(SOURCE, VC_B, OUTPUT_B, 6, 1, 1'b0, serial++);
    visible[SOURCE][VC_B] = store[SOURCE][VC_B].size() - 4;
    add_packet(SOURCE, VC_A, OUTPUT_A, 12, 2, 1'b1, serial++);
    end_index = store[SOURCE][VC_A].size() - 1;
    add_packet(SOURCE, VC_A, OUTPUT_A, 10, 1, 1'b0, serial++);
    release_index = end_index + RELEASE_OFFSET;
    visible[SOURCE][VC_A] = store[SOURCE][VC_A].size();
    drain($sformatf("trial %0d", trial));
    if (release_index >= 0) fail($sformatf("trial %0d: VC a never read its word %0d", trial, release_index));
    gained = 0;
    foreach (full_other[entry]) begin
      if (full_other[entry] != earlier[entry]) begin
        $display("trial %0d: spill queue full with entry %0d at its head while a word of VC b returned, %0d cycles",
                 trial, entry, full_other[entry] - earlier[entry]);
        gained++;
      end
    end
    if (gained == 0) fail($sformatf("trial %0d: the spill queue was never full while a word of VC b returned", trial));
  endtask

  // A clean end past byte 0 with a one-word packet behind it puts that word
  // through the spill queue, so the next trial finds the queue one entry on.
  task automatic shift_phase(inout int serial);
    int start;
    start = pushes;
    add_packet(SOURCE, VC_A, OUTPUT_A, 6, 1, 1'b0, serial++);
    add_packet(SOURCE, VC_A, OUTPUT_A, 1, 2, 1'b0, serial++);
    visible[SOURCE][VC_A] = store[SOURCE][VC_A].size();
    drain("phase shift");
    $display("phase shift: %0d words went through the spill queue", pushes - start);
  endtask

  initial begin
    int serial;
    int trials;
    bit covered;
    reset_n = 1'b0;
    scan_enable = 1'b0;
    port_up = 4'b1111;
    input_read_ready = 4'b1111;
    input_data_valid = '0;
    input_data = '0;
    input_data_vc = '0;
    input_data_error = '0;
    output_fifo_pop = '0;
    output_release_valid = '0;
    output_release_vc = '0;
    output_release_count = '0;
    for (int port = 0; port < 4; port++) begin
      fifo_count[port] = 0;
      release_round[port] = 0;
      for (int v = 0; v < VC_COUNT; v++) begin
        requested[port][v] = 0;
        readable[port][v] = 0;
        visible[port][v] = 0;
        expected_ends[port][v] = 0;
        seen_ends[port][v] = 0;
      end
      for (int stage = 0; stage < 3; stage++) stage_valid[port][stage] = 0;
    end
    foreach (full_other[entry]) full_other[entry] = 0;
    serial = 0;
    repeat (5) @(posedge clk);
    reset_n = 1'b1;
    repeat (5) @(posedge clk);

    // run trials until every spill entry has been the head of a full queue
    trials = 0;
    covered = 1'b0;
    while (!covered && trials < MAX_TRIALS) begin
      $display("trial %0d", trials);
      run_trial(trials, serial);
      trials++;
      covered = 1'b1;
      foreach (full_other[entry]) if (full_other[entry] == 0) covered = 1'b0;
      if (!covered) shift_phase(serial);
    end

    // scenario counts
    $display("%0d trials, spill queue full in %0d cycles", trials, full_cycles);
    foreach (full_other[entry]) begin
      $display("entry %0d: head of a full queue while a word of VC b returned without a push, %0d cycles", entry, full_other[entry]);
      if (full_other[entry] == 0) fail($sformatf("entry %0d was never the head of a full queue while VC b returned a word", entry));
    end

    // end markers and events
    foreach (expected_ends[o, v]) begin
      if (seen_ends[o][v] != expected_ends[o][v]) begin
        fail($sformatf("output %0d VC %0d: %0d end markers, expected %0d", o, v, seen_ends[o][v], expected_ends[o][v]));
      end
    end
    if (eep_events != trials) fail($sformatf("%0d EEP events, expected %0d", eep_events, trials));
    if (events_seen[3:0] != 4'b0) fail($sformatf("router events 0x%0h", events_seen));

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2.0e6;
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

endmodule
