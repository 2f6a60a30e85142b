// Flat netlist case: every copy present

module vote_case(clk, d, q);
  input clk;
  input d;
  output q;
  sg13g2_dfrbpq_1 \u_vote.value_copy_a[0]$_DFF_PP0_  (
    .Q(q),
    .CLK(clk),
    .D(d),
    .RESET_B(d)
  );
  sg13g2_dfrbpq_1 \u_vote.value_copy_b[0]$_DFF_PP0_  (
    .Q(q),
    .CLK(clk),
    .D(d),
    .RESET_B(d)
  );
  sg13g2_dfrbpq_1 \u_vote.value_copy_c[0]$_DFF_PP0_  (
    .Q(q),
    .CLK(clk),
    .D(d),
    .RESET_B(d)
  );
  sg13g2_dfrbpq_1 \u_vote.value_copy_a[1]$_DFF_PP0_  (
    .Q(q),
    .CLK(clk),
    .D(d),
    .RESET_B(d)
  );
  sg13g2_dfrbpq_1 \u_vote.value_copy_b[1]$_DFF_PP0_  (
    .Q(q),
    .CLK(clk),
    .D(d),
    .RESET_B(d)
  );
  sg13g2_dfrbpq_1 \u_vote.value_copy_c[1]$_DFF_PP0_  (
    .Q(q),
    .CLK(clk),
    .D(d),
    .RESET_B(d)
  );
  sg13g2_dfrbpq_1 \g_sync_copy[0].stage$_DFF_PN0_  (
    .Q(q),
    .CLK(clk),
    .D(d),
    .RESET_B(d)
  );
  sg13g2_dfrbpq_1 \g_sync_copy[1].stage$_DFF_PN0_  (
    .Q(q),
    .CLK(clk),
    .D(d),
    .RESET_B(d)
  );
  sg13g2_dfrbpq_1 \g_sync_copy[2].stage$_DFF_PN0_  (
    .Q(q),
    .CLK(clk),
    .D(d),
    .RESET_B(d)
  );
endmodule
