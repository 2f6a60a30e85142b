// Frame layer link state

module frame_link_state (
  input  logic       clk,
  input  logic [2:0] reset_copy_n,
  input  logic       reset_n,
  input  logic       link_active,
  input  logic       restart_request,
  output logic       link_up,
  output logic       link_loss,
  output logic       tmr_mismatch
);

  // the port stays down at least this long
  localparam int DOWN_CYCLES = 16;

  typedef struct packed {
    logic       up;
    logic       restart_wait;
    logic [4:0] down_count;
  } link_state_t;

  link_state_t state_copy_a;
  link_state_t state_copy_b;
  link_state_t state_copy_c;
  link_state_t state_voted;
  link_state_t state_next;
  logic        mismatch;

  // vote the three copies
  voter #(
    .WIDTH ($bits(link_state_t))
  ) u_voter (
    .copy_a   (state_copy_a),
    .copy_b   (state_copy_b),
    .copy_c   (state_copy_c),
    .voted    (state_voted),
    .mismatch (mismatch)
  );

  // next state from the voted state
  always_comb begin
    state_next = state_voted;
    if (state_voted.up) begin
      if (!link_active || restart_request) begin
        state_next.up = 1'b0;
        state_next.restart_wait = restart_request && link_active;
        state_next.down_count = '0;
      end
    end else begin
      if (!link_active) begin
        state_next.restart_wait = 1'b0;
      end
      if (state_voted.down_count != 5'(DOWN_CYCLES)) begin
        state_next.down_count = state_voted.down_count + 5'd1;
      end
      if (state_voted.down_count == 5'(DOWN_CYCLES) && link_active && !state_voted.restart_wait) begin
        state_next.up = 1'b1;
      end
    end
  end

  // three copies, one reset each
  always_ff @(posedge clk or negedge reset_copy_n[0]) begin
    if (!reset_copy_n[0]) begin
      state_copy_a <= '0;
    end else begin
      state_copy_a <= state_next;
    end
  end

  always_ff @(posedge clk or negedge reset_copy_n[1]) begin
    if (!reset_copy_n[1]) begin
      state_copy_b <= '0;
    end else begin
      state_copy_b <= state_next;
    end
  end

  always_ff @(posedge clk or negedge reset_copy_n[2]) begin
    if (!reset_copy_n[2]) begin
      state_copy_c <= '0;
    end else begin
      state_copy_c <= state_next;
    end
  end

  // loss and disagreement pulses
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      link_loss <= 1'b0;
      tmr_mismatch <= 1'b0;
    end else begin
      link_loss <= state_voted.up && !state_next.up;
      tmr_mismatch <= mismatch;
    end
  end

  assign link_up = state_voted.up;

endmodule
