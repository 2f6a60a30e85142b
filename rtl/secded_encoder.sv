// Hsiao SEC-DED encoder

module secded_encoder #(
  parameter int DATA_WIDTH = 36,
  localparam int CHECK_WIDTH = (DATA_WIDTH <= 4) ? 4 :
                               (DATA_WIDTH <= 11) ? 5 :
                               (DATA_WIDTH <= 26) ? 6 :
                               (DATA_WIDTH <= 57) ? 7 : 8
) (
  input  logic [DATA_WIDTH-1:0]  data,
  output logic [CHECK_WIDTH-1:0] check
);

  // Data bits take the odd-weight columns of weight three and up, lowest weight first, and the check bits the
  // weight-one columns. With 36 data bits each row holds 15 or 16 ones, with 11 data bits each holds 7.
  function automatic logic [DATA_WIDTH-1:0][CHECK_WIDTH-1:0] hsiao_columns();
    logic [DATA_WIDTH-1:0][CHECK_WIDTH-1:0] columns;
    int index;
    columns = '0;
    index = 0;
    for (int weight = 3; weight <= CHECK_WIDTH; weight += 2) begin
      for (int value = 0; value < 2 ** CHECK_WIDTH; value++) begin
        if ($countones(value) == weight && index < DATA_WIDTH) begin
          columns[index] = value[CHECK_WIDTH-1:0];
          index++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [DATA_WIDTH-1:0][CHECK_WIDTH-1:0] COLUMNS = hsiao_columns();

  // compute each check bit over its row
  always_comb begin
    for (int row = 0; row < CHECK_WIDTH; row++) begin
      check[row] = 1'b0;
      for (int column = 0; column < DATA_WIDTH; column++) begin
        check[row] = check[row] ^ (data[column] & COLUMNS[column][row]);
      end
    end
  end

endmodule
