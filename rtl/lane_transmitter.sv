// Lane transmitter and serializer

module lane_transmitter
  import sibillini_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       active,
  input  logic       send_init2,
  input  logic       fifo_empty,
  input  word_t      fifo_head,
  output logic       fifo_pop,
  output logic       word_strobe,
  output logic [7:0] tx_data,
  output logic       tx_k
);

  localparam word_t IDLE_WORD = control_word(SYM_IDLE, 8'h00, 8'h00);
  localparam word_t INIT1_WORD = control_word(SYM_INIT1, 8'h00, 8'h00);
  localparam word_t INIT2_WORD = control_word(SYM_INIT2, 8'h00, 8'h00);

  // count symbols in the word
  logic [1:0] phase;

  assign word_strobe = (phase == 2'd0);

  // choose the next word
  word_t next_word;

  always_comb begin
    if (!active) begin
      next_word = send_init2 ? INIT2_WORD : INIT1_WORD;
    end else if (fifo_empty) begin
      next_word = IDLE_WORD;
    end else begin
      next_word = fifo_head;
    end
  end

  // drain the FIFO outside ACTIVE
  assign fifo_pop = !fifo_empty && (!active || word_strobe);

  // serialize into the pad register
  logic [2:0][7:0] pending_data;
  logic [2:0]      pending_k;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= 2'd0;
      tx_data <= SYM_INVALID;
      tx_k <= 1'b1;
      pending_data <= '0;
      pending_k <= '0;
    end else begin
      phase <= phase + 2'd1;
      if (word_strobe) begin
        tx_data <= next_word[7:0];
        tx_k <= next_word[32];
        pending_data <= next_word[31:8];
        pending_k <= next_word[35:33];
      end else begin
        tx_data <= pending_data[0];
        tx_k <= pending_k[0];
        pending_data <= {8'h00, pending_data[2:1]};
        pending_k <= {1'b0, pending_k[2:1]};
      end
    end
  end

endmodule
