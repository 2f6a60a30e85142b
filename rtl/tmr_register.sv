// Triplicated register with voting

module tmr_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic                  clk,
  input  logic [2:0]            reset_copy_n,
  input  logic [WIDTH-1:0]      next_value,
  input  logic [2:0][WIDTH-1:0] flip,
  output logic [WIDTH-1:0]      value,
  output logic                  mismatch
);

  logic [WIDTH-1:0] value_copy_a;
  logic [WIDTH-1:0] value_copy_b;
  logic [WIDTH-1:0] value_copy_c;

  // vote the copies
  voter #(
    .WIDTH (WIDTH)
  ) u_voter (
    .copy_a   (value_copy_a),
    .copy_b   (value_copy_b),
    .copy_c   (value_copy_c),
    .voted    (value),
    .mismatch (mismatch)
  );

  // load the voted next value
  always_ff @(posedge clk or negedge reset_copy_n[0]) begin
    if (!reset_copy_n[0]) begin
      value_copy_a <= RESET_VALUE;
    end else begin
      value_copy_a <= next_value ^ flip[0];
    end
  end

  always_ff @(posedge clk or negedge reset_copy_n[1]) begin
    if (!reset_copy_n[1]) begin
      value_copy_b <= RESET_VALUE;
    end else begin
      value_copy_b <= next_value ^ flip[1];
    end
  end

  always_ff @(posedge clk or negedge reset_copy_n[2]) begin
    if (!reset_copy_n[2]) begin
      value_copy_c <= RESET_VALUE;
    end else begin
      value_copy_c <= next_value ^ flip[2];
    end
  end

endmodule
