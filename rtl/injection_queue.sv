// Injection queue for crossbar input 0

module injection_queue
  import sibillini_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                push,
  input  logic [VC_BITS-1:0]  push_vc,
  input  word_t               push_word,
  output logic                full,
  output logic [4:0]          free_entries,
  output logic [VC_COUNT-1:0] available,
  input  logic                read_valid,
  input  logic [VC_BITS-1:0]  read_vc,
  output logic                data_valid,
  output word_t               data,
  output logic [VC_BITS-1:0]  data_vc
);

  localparam int DEPTH = PORT0_FIFO_DEPTH;
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int READ_STAGES = 3;

  // Words are requested at one pointer and freed at another, three cycles
  // later, when they are read into the output register.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] request_pointer;
  logic [POINTER_BITS-1:0] free_pointer;
  logic [POINTER_BITS-1:0] used;

  assign used = write_pointer - free_pointer;
  assign full = (used == POINTER_BITS'(DEPTH));
  assign free_entries = 5'(POINTER_BITS'(DEPTH) - used);

  // store pushed words
  word_t                    storage_word [DEPTH];
  logic [VC_BITS-1:0]       storage_vc [DEPTH];
  logic                     write_enable;

  assign write_enable = push && !full;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        storage_word[entry] <= '0;
        storage_vc[entry] <= '0;
      end
    end else if (write_enable) begin
      storage_word[write_pointer[ADDRESS_BITS-1:0]] <= push_word;
      storage_vc[write_pointer[ADDRESS_BITS-1:0]] <= push_vc;
    end
  end

  // offer the oldest waiting word
  logic                    accept;
  logic [POINTER_BITS-1:0] offer_pointer;
  logic [VC_BITS-1:0]      offer_vc;

  assign accept = read_valid
               && (write_pointer != request_pointer)
               && (read_vc == storage_vc[request_pointer[ADDRESS_BITS-1:0]]);

  // The request of this cycle is taken off at once, so a router that issues
  // from its registers sees the word behind it in the following cycle.
  assign offer_pointer = request_pointer + POINTER_BITS'(accept);
  assign offer_vc = storage_vc[offer_pointer[ADDRESS_BITS-1:0]];

  always_comb begin
    available = '0;
    if (write_pointer != offer_pointer) begin
      available[offer_vc] = 1'b1;
    end
  end

  // check the router protocol
  assert property (@(posedge clk) disable iff (!reset_n) read_valid |-> accept);

  // return data four cycles later
  logic [READ_STAGES-1:0]                   stage_valid;
  logic [READ_STAGES-1:0][ADDRESS_BITS-1:0] stage_address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      request_pointer <= '0;
      free_pointer <= '0;
      stage_valid <= '0;
      stage_address <= '0;
      data_valid <= 1'b0;
      data <= '0;
      data_vc <= '0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (accept) begin
        request_pointer <= request_pointer + 1'b1;
      end
      stage_valid <= {stage_valid[READ_STAGES-2:0], accept};
      stage_address <= {stage_address[READ_STAGES-2:0], request_pointer[ADDRESS_BITS-1:0]};
      data_valid <= stage_valid[READ_STAGES-1];
      if (stage_valid[READ_STAGES-1]) begin
        data <= storage_word[stage_address[READ_STAGES-1]];
        data_vc <= storage_vc[stage_address[READ_STAGES-1]];
        free_pointer <= free_pointer + 1'b1;
      end
    end
  end

endmodule
