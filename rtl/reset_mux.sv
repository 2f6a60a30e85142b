// Reset bypass multiplexer

module reset_mux (
  input  logic functional_reset_n,
  input  logic test_reset_n,
  input  logic select_test,
  output logic reset_out_n
);

  // a kit cell keeps the bypass a multiplexer, so the pad reset reaches no register in functional mode
  sg13g2_mux2_2 u_cell (
    .A0 (functional_reset_n),
    .A1 (test_reset_n),
    .S  (select_test),
    .X  (reset_out_n)
  );

endmodule
