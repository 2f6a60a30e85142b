// Saturating event counter

module saturating_counter #(
  parameter int WIDTH = 8,
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [STEP_BITS-1:0] increment,
  input  logic                 clear,
  output logic [WIDTH-1:0]     count
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count} + (WIDTH + 1)'(increment);

  // count, clear first
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else if (sum[WIDTH]) begin
      count <= '1;
    end else begin
      count <= sum[WIDTH-1:0];
    end
  end

endmodule
