// Hsiao SEC-DED decoder

module secded_decoder #(
  parameter int DATA_WIDTH = 36,
  localparam int CHECK_WIDTH = (DATA_WIDTH <= 4) ? 4 :
                               (DATA_WIDTH <= 11) ? 5 :
                               (DATA_WIDTH <= 26) ? 6 :
                               (DATA_WIDTH <= 57) ? 7 : 8
) (
  input  logic [DATA_WIDTH-1:0]  data,
  input  logic [CHECK_WIDTH-1:0] check,
  output logic [DATA_WIDTH-1:0]  corrected_data,
  output logic                   corrected,
  output logic                   uncorrectable
);

  // recompute the check bits
  logic [CHECK_WIDTH-1:0] expected;

  secded_encoder #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_encoder (
    .data  (data),
    .check (expected)
  );

  logic [CHECK_WIDTH-1:0] syndrome;

  assign syndrome = expected ^ check;

  // The check matrix columns are taken from encoders with constant one-hot inputs, so that the decoder always
  // matches the encoder. Synthesis folds them to constants.
  logic [DATA_WIDTH-1:0][CHECK_WIDTH-1:0] columns;

  for (genvar column = 0; column < DATA_WIDTH; column++) begin : g_column
    secded_encoder #(
      .DATA_WIDTH (DATA_WIDTH)
    ) u_column (
      .data  (DATA_WIDTH'(1) << column),
      .check (columns[column])
    );
  end

  // flip the data bit whose column matches
  logic [DATA_WIDTH-1:0] flip;

  for (genvar column = 0; column < DATA_WIDTH; column++) begin : g_flip
    assign flip[column] = (syndrome == columns[column]);
  end

  assign corrected_data = data ^ flip;

  // find a single error in the check bits
  logic [CHECK_WIDTH-1:0] check_flip;

  for (genvar row = 0; row < CHECK_WIDTH; row++) begin : g_check_flip
    assign check_flip[row] = (syndrome == CHECK_WIDTH'(1) << row);
  end

  // classify the syndrome
  assign corrected = (|flip) || (|check_flip);
  assign uncorrectable = (syndrome != '0) && !corrected;

endmodule
