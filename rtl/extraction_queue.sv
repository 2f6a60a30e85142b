// Extraction queue for crossbar output 0

module extraction_queue
  import sibillini_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               push,
  input  logic [VC_BITS-1:0] push_vc,
  input  word_t              push_word,
  input  logic               pop,
  output logic [4:0]         count,
  output word_t              head_word,
  output logic [VC_BITS-1:0] head_vc
);

  localparam int DEPTH = PORT0_FIFO_DEPTH;
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    empty;
  logic                    full;

  assign count = 5'(write_pointer - read_pointer);
  assign empty = (write_pointer == read_pointer);
  assign full = (count == 5'(DEPTH));

  // check the router credit
  assert property (@(posedge clk) disable iff (!reset_n) push |-> !full);

  // store arriving words
  word_t              storage_word [DEPTH];
  logic [VC_BITS-1:0] storage_vc [DEPTH];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        storage_word[entry] <= '0;
        storage_vc[entry] <= '0;
      end
    end else if (push && !full) begin
      storage_word[write_pointer[ADDRESS_BITS-1:0]] <= push_word;
      storage_vc[write_pointer[ADDRESS_BITS-1:0]] <= push_vc;
    end
  end

  // advance the pointers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push && !full) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop && !empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign head_word = storage_word[read_pointer[ADDRESS_BITS-1:0]];
  assign head_vc = storage_vc[read_pointer[ADDRESS_BITS-1:0]];

endmodule
