// Retry buffer

module retry_buffer
  import sibillini_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               flush,
  input  logic               crossbar_valid,
  input  logic [VC_BITS-1:0] crossbar_vc,
  input  word_t              crossbar_word,
  output logic               fifo_pop,
  input  logic               read_valid,
  input  logic [8:0]         read_address,
  output logic               data_valid,
  output word_t              data,
  output logic               data_error,
  output logic               data_end,
  output logic               written_valid,
  output logic [VC_BITS-1:0] written_vc,
  output logic               written_end,
  input  logic               inject_arm,
  input  logic [6:0]         inject_pattern,
  output logic               inject_done,
  output logic               corrected,
  output logic               uncorrectable
);

  localparam int FIFO_INDEX_BITS = $clog2(WRITE_FIFO_DEPTH);

  function automatic logic [8:0] region_start(input int vc);
    return 9'(vc * RETRY_REGION);
  endfunction

  function automatic logic [8:0] advance(input int vc, input logic [8:0] address);
    if (address == 9'(vc * RETRY_REGION + RETRY_REGION - 1)) begin
      return region_start(vc);
    end
    return address + 9'd1;
  endfunction

  // an EOP or EEP in any byte ends a packet
  function automatic logic holds_end(input word_t word);
    logic found;
    found = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (word[32 + index] && (word[8*index +: 8] == SYM_EOP || word[8*index +: 8] == SYM_EEP)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // write FIFO
  word_t [WRITE_FIFO_DEPTH-1:0]              fifo_word;
  logic [WRITE_FIFO_DEPTH-1:0][VC_BITS-1:0]  fifo_vc;
  logic [FIFO_INDEX_BITS-1:0]                fifo_head;
  logic [FIFO_INDEX_BITS-1:0]                fifo_tail;
  logic [FIFO_INDEX_BITS:0]                  fifo_count;

  logic push;
  logic pop;
  word_t head_word;
  logic [VC_BITS-1:0] head_vc;

  // Reads take the SRAM port in every cycle they come, the FIFO drains in the others.
  assign push = crossbar_valid && !flush;
  assign pop = fifo_count != '0 && !read_valid && !flush;
  // select the head entry
  always_comb begin
    head_word = '0;
    head_vc = '0;
    for (int index = 0; index < WRITE_FIFO_DEPTH; index++) begin
      if (fifo_head == FIFO_INDEX_BITS'(index)) begin
        head_word = fifo_word[index];
        head_vc = fifo_vc[index];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fifo_word <= '0;
      fifo_vc <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else if (flush) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      for (int index = 0; index < WRITE_FIFO_DEPTH; index++) begin
        if (push && (fifo_tail == FIFO_INDEX_BITS'(index))) begin
          fifo_word[index] <= crossbar_word;
          fifo_vc[index] <= crossbar_vc;
        end
      end
      if (push) begin
        fifo_tail <= (fifo_tail == FIFO_INDEX_BITS'(WRITE_FIFO_DEPTH - 1)) ? '0 : fifo_tail + 1'b1;
      end
      if (pop) begin
        fifo_head <= (fifo_head == FIFO_INDEX_BITS'(WRITE_FIFO_DEPTH - 1)) ? '0 : fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + (FIFO_INDEX_BITS + 1)'(push) - (FIFO_INDEX_BITS + 1)'(pop);
    end
  end

  // advance the tail of the drained VC
  logic [VC_COUNT-1:0][8:0] tail;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        tail[vc] <= region_start(vc);
      end
    end else begin
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        if (flush) begin
          tail[vc] <= region_start(vc);
        end else if (pop && head_vc == VC_BITS'(vc)) begin
          tail[vc] <= advance(vc, tail[vc]);
        end
      end
    end
  end

  // report the drained word
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fifo_pop <= 1'b0;
      written_valid <= 1'b0;
      written_vc <= '0;
      written_end <= 1'b0;
    end else begin
      fifo_pop <= pop;
      written_valid <= pop;
      if (pop) begin
        written_vc <= head_vc;
        written_end <= holds_end(head_word);
      end
    end
  end

  // encode the drained word
  logic [6:0] write_check;

  secded_encoder #(
    .DATA_WIDTH (36)
  ) u_encoder (
    .data  (head_word),
    .check (write_check)
  );

  // The arm input stays high for a few cycles after inject_done while the register clears, so one armed
  // write is marked as spent until the arm input falls.
  logic inject_spent;
  logic inject_write;

  assign inject_write = pop && inject_arm && !inject_spent;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      inject_spent <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_spent <= inject_arm && (inject_spent || pop);
      inject_done <= inject_write;
    end
  end

  // register the SRAM pins
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      sram_write_data <= '0;
    end else begin
      sram_enable <= read_valid || pop;
      sram_write <= pop;
      if (read_valid) begin
        sram_address <= read_address;
      end else if (pop) begin
        sram_address <= tail[head_vc];
        sram_write_data <= {18'b0, {3{holds_end(head_word)}}, write_check ^ (inject_write ? inject_pattern : 7'b0), head_word};
      end
    end
  end

  sram_retry_buffer u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // track reads through the SRAM
  logic        pin_read_valid;
  logic        macro_read_valid;
  logic        word_valid;
  logic [45:0] word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pin_read_valid <= 1'b0;
      macro_read_valid <= 1'b0;
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      pin_read_valid <= read_valid;
      macro_read_valid <= pin_read_valid;
      word_valid <= macro_read_valid;
      if (macro_read_valid) begin
        word <= sram_read_data[45:0];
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
      data_error <= 1'b0;
      data_end <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      data_valid <= word_valid;
      corrected <= word_valid && word_corrected;
      uncorrectable <= word_valid && word_uncorrectable;
      if (word_valid) begin
        data <= corrected_word;
        data_error <= word_uncorrectable;

        // the end flag is kept three times outside the code, so it survives an uncorrectable word
        data_end <= (word[43] & word[44]) | (word[43] & word[45]) | (word[44] & word[45]);
      end
    end
  end

  // check the crossbar credit
  fifo_room : assert property (@(posedge clk) disable iff (!reset_n)
    push && !pop |-> fifo_count != (FIFO_INDEX_BITS + 1)'(WRITE_FIFO_DEPTH));

endmodule
