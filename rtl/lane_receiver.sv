// Lane receiver and word assembly

module lane_receiver
  import sibillini_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic [7:0] rx_data,
  input  logic       rx_k,
  input  logic       hold_alignment,
  output logic       word_valid,
  output word_t      word,
  output logic       word_idle,
  output logic       word_init1,
  output logic       word_init2,
  output logic       word_control,
  output logic       word_invalid
);

  localparam word_t IDLE_WORD = control_word(SYM_IDLE, 8'h00, 8'h00);
  localparam word_t INIT1_WORD = control_word(SYM_INIT1, 8'h00, 8'h00);
  localparam word_t INIT2_WORD = control_word(SYM_INIT2, 8'h00, 8'h00);

  // capture at the pad
  logic [7:0] capture_data;
  logic       capture_k;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_data <= 8'h00;
      capture_k <= 1'b0;
    end else begin
      capture_data <= rx_data;
      capture_k <= rx_k;
    end
  end

  // align outside ACTIVE
  logic       alignment_code;
  logic [1:0] byte_index;
  logic [1:0] position;

  assign alignment_code = capture_k
                       && ((capture_data == SYM_INIT1) || (capture_data == SYM_INIT2) || (capture_data == SYM_IDLE));
  assign position = (alignment_code && !hold_alignment) ? 2'd0 : byte_index;

  // assemble the word
  logic [2:0][7:0] partial_data;
  logic [2:0]      partial_k;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      byte_index <= 2'd0;
      partial_data <= '0;
      partial_k <= '0;
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      byte_index <= position + 2'd1;
      word_valid <= (position == 2'd3);
      if (position != 2'd3) begin
        partial_data[position] <= capture_data;
        partial_k[position] <= capture_k;
      end else begin
        word <= {capture_k, partial_k, capture_data, partial_data};
      end
    end
  end

  // recognize symbol codes
  function automatic logic is_control_code(input logic [7:0] symbol);
    return (symbol == SYM_IDLE) || (symbol == SYM_SDF) || (symbol == SYM_EDF) || (symbol == SYM_ACK)
        || (symbol == SYM_NACK) || (symbol == SYM_FCT) || (symbol == SYM_INIT1) || (symbol == SYM_INIT2);
  endfunction

  function automatic logic is_nchar_code(input logic [7:0] symbol);
    return (symbol == SYM_EOP) || (symbol == SYM_EEP) || (symbol == SYM_FILL);
  endfunction

  // classify the assembled word
  logic [3:0] bad_symbol;

  assign bad_symbol[0] = word[32] && !is_control_code(word[7:0]) && !is_nchar_code(word[7:0]);
  assign bad_symbol[1] = word[33] && !is_nchar_code(word[15:8]);
  assign bad_symbol[2] = word[34] && !is_nchar_code(word[23:16]);
  assign bad_symbol[3] = word[35] && !is_nchar_code(word[31:24]);

  assign word_invalid = |bad_symbol;
  assign word_idle = (word == IDLE_WORD);
  assign word_init1 = (word == INIT1_WORD);
  assign word_init2 = (word == INIT2_WORD);

  // detect other valid control words
  assign word_control = word[32]
                     && is_control_code(word[7:0])
                     && (word[7:0] != SYM_INIT1)
                     && (word[7:0] != SYM_INIT2)
                     && (word[35:33] == 3'b000)
                     && (word[31:24] == control_check(word[7:0], word[15:8], word[23:16]));

endmodule
