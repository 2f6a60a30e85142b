// Round-robin arbiter

module round_robin_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] pick_masked;
  logic [WIDTH-1:0] pick_any;
  logic [WIDTH-1:0] mask_next;

  // lowest request above the last winner, else the lowest request
  assign masked = request & priority_mask;
  assign pick_masked = masked & (~masked + WIDTH'(1));
  assign pick_any = request & (~request + WIDTH'(1));
  assign grant = (masked != '0) ? pick_masked : pick_any;

  // positions above the winner come first next time
  always_comb begin
    mask_next = '0;
    for (int index = 1; index < WIDTH; index++) begin
      mask_next[index] = mask_next[index - 1] | grant[index - 1];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      priority_mask <= '0;
    end else if (advance && (request != '0)) begin
      priority_mask <= mask_next;
    end
  end

endmodule
