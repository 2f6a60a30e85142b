// Router burst testbench

`timescale 1ns/1ps

module router_burst_tb;

  import sibillini_pkg::*;

  localparam int PACKET_WORDS = 160;
  localparam int RELEASE_DELAY = 24;
  localparam real RATE_LIMIT = 0.95;

  logic clk;
  logic reset_n;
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
  int requested[4][VC_COUNT];
  logic stage_valid[4][3];
  logic [VC_BITS-1:0] stage_vc[4][3];
  word_t stage_word[4][3];

  // the request of this cycle is taken off at once, as the receive buffer does
  int readable[4][VC_COUNT];

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int v = 0; v < VC_COUNT; v++) begin
        input_available[port][v] = readable[port][v] > ((input_read_valid[port] && input_read_vc[port] == VC_BITS'(v)) ? 1 : 0);
      end
    end
  end

  // port 0 releases its region credit as each extraction FIFO word leaves, the others on acknowledgement
  function automatic int release_delay(input int port);
    return (port == 0) ? 0 : RELEASE_DELAY;
  endfunction

  // write FIFOs and regions behind the outputs
  int fifo_count[4];
  longint popped_at[4][VC_COUNT][$];
  int release_round[4];

  // expected words per output and VC, and what each output moved in a phase
  word_t expected_words[4][VC_COUNT][$];
  longint first_word_cycle[4];
  longint last_word_cycle[4];
  int phase_words[4];

  always @(posedge clk) begin
    cycle++;
    if (reset_n) events_seen = events_seen | events;
    for (int port = 0; port < 4; port++) begin
      bit accepted;
      word_t word;
      int vc;

      // request accepted this cycle
      accepted = reset_n && input_read_valid[port] && input_read_ready[port];
      vc = int'(input_read_vc[port]);
      word = '0;
      if (accepted) begin
        if (requested[port][vc] >= store[port][vc].size()) begin
          fail($sformatf("input %0d read VC %0d with no word available", port, vc));
        end
        else begin
          word = store[port][vc][requested[port][vc]];
        end
        requested[port][vc]++;
      end
      input_data_valid[port] <= stage_valid[port][2];
      input_data_vc[port] <= stage_vc[port][2];
      input_data[port] <= stage_word[port][2];
      for (int stage = 2; stage > 0; stage--) begin
        stage_valid[port][stage] = stage_valid[port][stage - 1];
        stage_vc[port][stage] = stage_vc[port][stage - 1];
        stage_word[port][stage] = stage_word[port][stage - 1];
      end
      stage_valid[port][0] = accepted;
      stage_vc[port][0] = VC_BITS'(vc);
      stage_word[port][0] = word;
      for (int v = 0; v < VC_COUNT; v++) readable[port][v] <= store[port][v].size() - requested[port][v];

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
        if (phase_words[port] == 0) first_word_cycle[port] = cycle;
        last_word_cycle[port] = cycle;
        phase_words[port]++;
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
        while (count < 255 && popped_at[port][v].size() > 0 && cycle - popped_at[port][v][0] >= release_delay(port)) begin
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

  // a packet with a path address, whose header byte leaves the output
  task automatic add_packet(input int source, input int vc, input int destination, input int serial);
    logic [8:0] chars[$];
    logic [8:0] out_chars[$];
    word_t word;
    chars.push_back(9'(destination));
    for (int i = 1; i < 4 * PACKET_WORDS - 2; i++) chars.push_back(9'((serial * 31 + i * 7 + source) & 255));
    chars.push_back({1'b1, SYM_EOP});
    for (int i = 1; i < chars.size(); i++) out_chars.push_back(chars[i]);
    for (int i = 0; i < chars.size(); i += 4) begin
      word = '0;
      for (int b = 0; b < 4; b++) begin
        logic [8:0] char_value;
        char_value = (i + b < chars.size()) ? chars[i + b] : {1'b1, SYM_FILL};
        word[8 * b +: 8] = char_value[7:0];
        word[32 + b] = char_value[8];
      end
      store[source][vc].push_back(word);
    end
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
  endtask

  function automatic int pending_words();
    int total;
    total = 0;
    foreach (expected_words[o, v]) total += expected_words[o][v].size();
    return total;
  endfunction

  // run one burst and report the words per cycle of each output that carried traffic
  task automatic run_phase(input string name, input bit [3:0] measured, input bit [3:0] limited);
    longint deadline;
    real rate;
    for (int port = 0; port < 4; port++) phase_words[port] = 0;
    deadline = cycle + 40000;
    while (pending_words() > 0 && cycle < deadline) @(posedge clk);
    if (pending_words() > 0) fail($sformatf("%s: %0d words never left the router", name, pending_words()));
    repeat (50) @(posedge clk);
    for (int port = 0; port < 4; port++) begin
      if (!measured[port]) continue;
      rate = real'(phase_words[port]) / real'(last_word_cycle[port] - first_word_cycle[port] + 1);
      $display("%s: output %0d moved %0d words in %0d cycles, %0.3f words per cycle", name, port, phase_words[port],
               last_word_cycle[port] - first_word_cycle[port] + 1, rate);
      if (limited[port] && rate < RATE_LIMIT) fail($sformatf("%s: output %0d at %0.3f words per cycle", name, port, rate));
    end
  endtask

  initial begin
    int serial;
    reset_n = 1'b0;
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
      phase_words[port] = 0;
      for (int v = 0; v < VC_COUNT; v++) begin
        requested[port][v] = 0;
        readable[port][v] = 0;
      end
      for (int stage = 0; stage < 3; stage++) stage_valid[port][stage] = 0;
    end
    serial = 0;
    repeat (5) @(posedge clk);
    reset_n = 1'b1;
    repeat (5) @(posedge clk);

    // two inputs on two VCs into each of outputs 0 and 1
    $display("burst into outputs 0 and 1 from two inputs each");
    for (int n = 0; n < 6; n++) begin
      add_packet(0, 0, 0, serial++);
      add_packet(1, 1 % VC_COUNT, 0, serial++);
      add_packet(2, 0, 1, serial++);
      add_packet(3, 1 % VC_COUNT, 1, serial++);
    end
    run_phase("outputs 0 and 1", 4'b0011, 4'b0011);

    // two inputs on two VCs into each of outputs 2 and 3
    $display("burst into outputs 2 and 3 from two inputs each");
    for (int n = 0; n < 6; n++) begin
      add_packet(0, 0, 2, serial++);
      add_packet(1, 1 % VC_COUNT, 2, serial++);
      add_packet(2, 0, 3, serial++);
      add_packet(3, 1 % VC_COUNT, 3, serial++);
    end
    run_phase("outputs 2 and 3", 4'b1100, 4'b1100);

    // every input to its own output at once
    $display("burst from every input to the next output");
    for (int n = 0; n < 6; n++) begin
      for (int port = 0; port < 4; port++) add_packet(port, 0, (port + 1) % 4, serial++);
    end
    run_phase("permutation", 4'b1111, 4'b1111);

    // every input feeding two outputs and every output fed by two inputs
    $display("burst with every input feeding two outputs");
    for (int n = 0; n < 4; n++) begin
      for (int port = 0; port < 4; port++) begin
        add_packet(port, 0, (port + 1) % 4, serial++);
        add_packet(port, 1 % VC_COUNT, (port + 2) % 4, serial++);
      end
    end
    run_phase("two by two", 4'b1111, 4'b1111);

    if (events_seen != 5'b0) fail($sformatf("router events 0x%0h during the bursts", events_seen));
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
