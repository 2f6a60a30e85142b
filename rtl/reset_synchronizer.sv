// Reset synchronizer, asynchronous assertion

module reset_synchronizer (
  input  logic clk,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // bypass in scan test so the pad reset reaches every register
  reset_mux u_bypass (
    .functional_reset_n (stage2),
    .test_reset_n       (async_reset_n),
    .select_test        (test_mode),
    .reset_out_n        (sync_reset_n)
  );

endmodule
