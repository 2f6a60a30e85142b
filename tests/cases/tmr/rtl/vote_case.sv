// Copy names for the triplication check cases

module vote_case (
  input  logic       clk,
  input  logic [1:0] next_value,
  output logic [1:0] value
);

  logic [1:0] value_copy_a;
  logic [1:0] value_copy_b;
  logic [1:0] value_copy_c;

  for (genvar copy = 0; copy < 3; copy++) begin : g_sync_copy
    logic stage;
  end

endmodule
