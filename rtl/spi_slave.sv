// SPI slave, mode 0, oversampled

module spi_slave (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        read_request,
  output logic [6:0]  address,
  input  logic [31:0] read_data,
  output logic        read_done,
  output logic        write_request,
  output logic [31:0] write_data
);

  localparam int COMMAND_BITS = 8;
  localparam int TRANSACTION_BITS = 40;

  // The chip select resets to low, so a select already low when the reset ends
  // never looks like the start of a transaction.
  logic sclk;
  logic cs_n;
  logic mosi;

  synchronizer #(
    .WIDTH (3)
  ) u_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .async_in ({spi_sclk, spi_cs_n, spi_mosi}),
    .sync_out ({sclk, cs_n, mosi})
  );

  // detect clock edges
  logic sclk_previous;
  logic sclk_rising;
  logic sclk_falling;

  assign sclk_rising = sclk && !sclk_previous;
  assign sclk_falling = !sclk && sclk_previous;

  // start after two deselected cycles
  logic [1:0] deselected_cycles;
  logic       selected;
  logic       start;

  assign start = !cs_n && !selected && (deselected_cycles == 2'd2);

  // shift bits in and out
  logic [5:0]  bit_count;
  logic [6:0]  command_shift;
  logic        command_write;
  logic [30:0] data_shift;
  logic [31:0] read_shift;
  logic        read_load;
  logic        last_bit;
  logic        command_done;

  assign last_bit = selected && sclk_rising && (bit_count == 6'(TRANSACTION_BITS - 1));
  assign command_done = selected && sclk_rising && (bit_count == 6'(COMMAND_BITS - 1));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sclk_previous <= 1'b0;
      deselected_cycles <= 2'd0;
      selected <= 1'b0;
      bit_count <= 6'd0;
      command_shift <= 7'd0;
      command_write <= 1'b0;
      address <= 7'd0;
      data_shift <= 31'd0;
      read_request <= 1'b0;
      read_load <= 1'b0;
      read_shift <= 32'd0;
      read_done <= 1'b0;
      write_request <= 1'b0;
      write_data <= 32'd0;
      spi_miso <= 1'b0;
    end else begin
      sclk_previous <= sclk;
      read_request <= 1'b0;
      read_done <= 1'b0;
      write_request <= 1'b0;
      read_load <= read_request;

      // track the select
      if (cs_n) begin
        if (deselected_cycles != 2'd2) begin
          deselected_cycles <= deselected_cycles + 2'd1;
        end
      end else begin
        deselected_cycles <= 2'd0;
      end

      if (cs_n) begin
        selected <= 1'b0;
      end else if (start) begin
        selected <= 1'b1;
        bit_count <= 6'd0;
      end

      // sample on the rising edge
      if (selected && sclk_rising && bit_count != 6'(TRANSACTION_BITS)) begin
        bit_count <= bit_count + 6'd1;
        if (bit_count < 6'(COMMAND_BITS)) begin
          command_shift <= {command_shift[5:0], mosi};
        end else begin
          data_shift <= {data_shift[29:0], mosi};
        end
      end

      // decode the command
      if (command_done) begin
        command_write <= command_shift[6];
        address <= {command_shift[5:0], mosi};
        read_request <= !command_shift[6];
      end

      // complete the transaction
      if (last_bit) begin
        write_request <= command_write;
        write_data <= {data_shift, mosi};
        read_done <= !command_write;
      end

      // shift out on falling edges
      if (read_load) begin
        read_shift <= read_data;
      end

      if (!selected || cs_n) begin
        spi_miso <= 1'b0;
      end else if (sclk_falling && !command_write
                   && bit_count >= 6'(COMMAND_BITS) && bit_count < 6'(TRANSACTION_BITS)) begin
        spi_miso <= read_shift[31];
        read_shift <= {read_shift[30:0], 1'b0};
      end
    end
  end

endmodule
