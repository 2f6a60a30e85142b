// Receive buffer

module rx_buffer
  import sibillini_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                write_valid,
  input  logic [VC_BITS-1:0]  write_vc,
  input  word_t               write_word,
  input  logic                commit,
  input  logic                abort,
  input  logic [VC_BITS-1:0]  frame_vc,
  input  logic                flush,
  output logic [VC_COUNT-1:0] region_full,
  output logic                freed_valid,
  output logic [VC_BITS-1:0]  freed_vc,
  output logic [VC_COUNT-1:0] available,
  input  logic                read_valid,
  input  logic [VC_BITS-1:0]  read_vc,
  output logic                read_ready,
  output logic                data_valid,
  output word_t               data,
  output logic [VC_BITS-1:0]  data_vc,
  output logic                data_error,
  input  logic                inject_arm,
  input  logic [6:0]          inject_pattern,
  output logic                inject_done,
  output logic                corrected,
  output logic                uncorrectable
);

  // Pointers hold the absolute SRAM address and a lap bit that toggles at each wrap, so a full region (equal
  // addresses, different laps) is told apart from an empty one. Regions need not be a power of two long.
  typedef struct packed {
    logic       lap;
    logic [7:0] address;
  } pointer_t;

  function automatic pointer_t region_start(input int vc);
    pointer_t pointer;
    pointer.lap = 1'b0;
    pointer.address = 8'(vc * RX_REGION);
    return pointer;
  endfunction

  function automatic pointer_t advance(input int vc, input pointer_t pointer);
    pointer_t next;
    if (pointer.address == 8'(vc * RX_REGION + RX_REGION - 1)) begin
      next.lap = !pointer.lap;
      next.address = 8'(vc * RX_REGION);
    end else begin
      next.lap = pointer.lap;
      next.address = pointer.address + 8'd1;
    end
    return next;
  endfunction

  // region pointers and flags
  pointer_t [VC_COUNT-1:0] write_pointer;
  pointer_t [VC_COUNT-1:0] commit_pointer;
  pointer_t [VC_COUNT-1:0] read_pointer;
  logic [VC_COUNT-1:0]     readable;
  logic [VC_COUNT-1:0]     readable_two;

  pointer_t [VC_COUNT-1:0] write_pointer_next;
  pointer_t [VC_COUNT-1:0] commit_pointer_next;
  pointer_t [VC_COUNT-1:0] read_pointer_next;
  logic [VC_COUNT-1:0]     readable_next;
  logic [VC_COUNT-1:0]     readable_two_next;
  logic [VC_COUNT-1:0]     region_full_next;

  // accept writes and reads per VC
  logic                write_accept;
  logic                read_accept;
  logic [VC_COUNT-1:0] write_here;
  logic [VC_COUNT-1:0] read_here;

  assign read_ready = !write_valid;

  for (genvar vc = 0; vc < VC_COUNT; vc++) begin : g_accept
    assign write_here[vc] = write_valid && !flush && write_vc == VC_BITS'(vc) && !region_full[vc];
    assign read_here[vc] = read_valid && !write_valid && !flush && read_vc == VC_BITS'(vc) && readable[vc];
  end

  assign write_accept = |write_here;
  assign read_accept = |read_here;

  // The request of this cycle is taken off at once, so a router that issues from its registers can ask for
  // the next word of a VC in the following cycle only when a second word is there.
  for (genvar vc = 0; vc < VC_COUNT; vc++) begin : g_available
    assign available[vc] = readable[vc] && !(read_here[vc] && !readable_two[vc]);
  end

  // update the region pointers
  always_comb begin
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      write_pointer_next[vc] = write_pointer[vc];
      commit_pointer_next[vc] = commit_pointer[vc];
      read_pointer_next[vc] = read_pointer[vc];

      if (write_here[vc]) begin
        write_pointer_next[vc] = advance(vc, write_pointer[vc]);
      end

      // An abort or commit in the cycle of a write to the same VC also covers that word.
      if (abort && frame_vc == VC_BITS'(vc)) begin
        write_pointer_next[vc] = commit_pointer[vc];
      end
      if (commit && frame_vc == VC_BITS'(vc)) begin
        commit_pointer_next[vc] = write_pointer_next[vc];
      end

      if (read_here[vc]) begin
        read_pointer_next[vc] = advance(vc, read_pointer[vc]);
      end

      if (flush) begin
        write_pointer_next[vc] = region_start(vc);
        commit_pointer_next[vc] = region_start(vc);
        read_pointer_next[vc] = region_start(vc);
      end

      region_full_next[vc] = write_pointer_next[vc].address == read_pointer_next[vc].address
                             && write_pointer_next[vc].lap != read_pointer_next[vc].lap;
      readable_next[vc] = commit_pointer_next[vc] != read_pointer_next[vc];
      readable_two_next[vc] = readable_next[vc] && commit_pointer_next[vc] != advance(vc, read_pointer_next[vc]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        write_pointer[vc] <= region_start(vc);
        commit_pointer[vc] <= region_start(vc);
        read_pointer[vc] <= region_start(vc);
      end
      readable <= '0;
      readable_two <= '0;
      region_full <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      commit_pointer <= commit_pointer_next;
      read_pointer <= read_pointer_next;
      readable <= readable_next;
      readable_two <= readable_two_next;
      region_full <= region_full_next;
    end
  end

  // return credit per word read
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      freed_valid <= 1'b0;
      freed_vc <= '0;
    end else begin
      freed_valid <= read_accept;
      if (read_accept) begin
        freed_vc <= read_vc;
      end
    end
  end

  // encode the write word
  logic [6:0] write_check;

  secded_encoder #(
    .DATA_WIDTH (36)
  ) u_encoder (
    .data  (write_word),
    .check (write_check)
  );

  // The arm input stays high for a few cycles after inject_done while the register clears, so one armed
  // write is marked as spent until the arm input falls.
  logic inject_spent;
  logic inject_write;

  assign inject_write = write_accept && inject_arm && !inject_spent;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      inject_spent <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_spent <= inject_arm && (inject_spent || write_accept);
      inject_done <= inject_write;
    end
  end

  // select the addresses of the requested VCs
  logic [7:0] write_address;
  logic [7:0] read_address;

  always_comb begin
    write_address = '0;
    read_address = '0;
    for (int vc = 0; vc < VC_COUNT; vc++) begin
      if (write_vc == VC_BITS'(vc)) begin
        write_address = write_pointer[vc].address;
      end
      if (read_vc == VC_BITS'(vc)) begin
        read_address = read_pointer[vc].address;
      end
    end
  end

  // register the SRAM pins
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [47:0] sram_write_data;
  logic [47:0] sram_read_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      sram_write_data <= '0;
    end else begin
      sram_enable <= write_accept || read_accept;
      sram_write <= write_accept;
      if (write_accept) begin
        sram_address <= write_address;
        sram_write_data <= {5'b0, write_check ^ (inject_write ? inject_pattern : 7'b0), write_word};
      end else if (read_accept) begin
        sram_address <= read_address;
      end
    end
  end

  sram_rx_buffer u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // track reads through the SRAM, dropped by a flush
  logic               pin_read_valid;
  logic [VC_BITS-1:0] pin_read_vc;
  logic               macro_read_valid;
  logic [VC_BITS-1:0] macro_read_vc;
  logic               word_valid;
  logic [VC_BITS-1:0] word_vc;
  logic [42:0]        word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pin_read_valid <= 1'b0;
      pin_read_vc <= '0;
      macro_read_valid <= 1'b0;
      macro_read_vc <= '0;
      word_valid <= 1'b0;
      word_vc <= '0;
      word <= '0;
    end else begin
      pin_read_valid <= read_accept;
      if (read_accept) begin
        pin_read_vc <= read_vc;
      end
      macro_read_valid <= pin_read_valid && !flush;
      macro_read_vc <= pin_read_vc;
      word_valid <= macro_read_valid && !flush;
      if (macro_read_valid) begin
        word_vc <= macro_read_vc;
        word <= sram_read_data[42:0];
      end
    end
  end

  // correct the read word
  word_t corrected_word;
  logic  word_corrected;
  logic  word_uncorrectable;

  secded_decoder #(
    .DATA_WIDTH (36)
  ) u_decoder (
    .data           (word[35:0]),
    .check          (word[42:36]),
    .corrected_data (corrected_word),
    .corrected      (word_corrected),
    .uncorrectable  (word_uncorrectable)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
      data <= '0;
      data_vc <= '0;
      data_error <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      data_valid <= word_valid && !flush;
      corrected <= word_valid && !flush && word_corrected;
      uncorrectable <= word_valid && !flush && word_uncorrectable;
      if (word_valid) begin
        data <= corrected_word;
        data_vc <= word_vc;
        data_error <= word_uncorrectable;
      end
    end
  end

  // check the router protocol
  read_available : assert property (@(posedge clk) disable iff (!reset_n)
    read_valid && read_ready && !flush |-> readable[read_vc]);

endmodule
