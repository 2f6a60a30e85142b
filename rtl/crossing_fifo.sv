// Clock crossing FIFO with Gray pointers

module crossing_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 36
) (
  input  logic                     write_clk,
  input  logic                     write_reset_n,
  input  logic                     scan_enable,
  input  logic                     write_valid,
  input  logic [WIDTH-1:0]         write_data,
  output logic [$clog2(DEPTH):0]   write_free,
  input  logic                     read_clk,
  input  logic                     read_reset_n,
  input  logic                     read_pop,
  output logic                     read_empty,
  output logic [WIDTH-1:0]         read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_in_write;
  logic [POINTER_BITS-1:0] write_gray_in_read;
  logic [WIDTH-1:0] storage [DEPTH];

  // synchronize the read pointer
  synchronizer #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .reset_n  (write_reset_n),
    .async_in (read_gray),
    .sync_out (read_gray_in_write)
  );

  // count free entries
  logic [POINTER_BITS-1:0] write_used;
  logic                    write_accept;

  assign write_used = write_pointer - gray_to_binary(read_gray_in_write);
  assign write_free = POINTER_BITS'(DEPTH) - write_used;
  assign write_accept = write_valid && (write_used != POINTER_BITS'(DEPTH));

  // check for overflow
  assert property (@(posedge write_clk) !(write_valid && (write_used == POINTER_BITS'(DEPTH))));

  // advance the write pointer
  logic [POINTER_BITS-1:0] write_pointer_next;

  assign write_pointer_next = write_pointer + POINTER_BITS'(write_accept);

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= binary_to_gray(write_pointer_next);
    end
  end

  // store with one gated clock per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_accept && (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge write_reset_n) begin
      if (!write_reset_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= write_data;
      end
    end

    assign storage[entry] = entry_data;
  end

  // synchronize the write pointer
  synchronizer #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .reset_n  (read_reset_n),
    .async_in (write_gray),
    .sync_out (write_gray_in_read)
  );

  // advance the read pointer
  logic [POINTER_BITS-1:0] read_pointer_next;

  assign read_empty = (read_gray == write_gray_in_read);
  assign read_data = storage[read_pointer[ADDRESS_BITS-1:0]];
  assign read_pointer_next = read_pointer + POINTER_BITS'(read_pop && !read_empty);

  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= binary_to_gray(read_pointer_next);
    end
  end

endmodule
