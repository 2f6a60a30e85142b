// Routing table

module route_table
  import sibillini_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic [3:0]      lookup_request,
  input  logic [3:0][7:0] lookup_address,
  output logic [3:0]      lookup_ack,
  output logic [1:0]      lookup_port,
  output logic            lookup_delete,
  output logic            lookup_ok,
  input  logic            table_write,
  input  logic            table_read,
  input  logic [7:0]      table_address,
  input  logic [10:0]     table_write_data,
  output logic            table_read_done,
  output logic [10:0]     table_read_data,
  output logic            table_read_corrected,
  output logic            table_read_uncorrectable,
  input  logic            scrub_enable,
  output logic            scrub_fixed,
  input  logic            inject_arm,
  input  logic [4:0]      inject_pattern,
  output logic            inject_done,
  output logic            corrected,
  output logic            uncorrectable
);

  localparam int SCRUB_PERIOD = 1024;

  typedef enum logic [1:0] {
    SCRUB_IDLE,
    SCRUB_READ_WAIT,
    SCRUB_READ_BUSY,
    SCRUB_WRITE_WAIT
  } scrub_state_t;

  scrub_state_t scrub_state;
  logic [7:0]   scrub_address;
  logic [10:0]  scrub_data;
  logic         scrub_skip;
  logic         scrub_done;

  // pick the access of this cycle: SPI, then lookups, then the scrubber
  logic       spi_write;
  logic       spi_read;
  logic [3:0] lookup_pending;
  logic [3:0] lookup_eligible;
  logic [1:0] lookup_last;
  logic [3:0] lookup_grant;
  logic [1:0] lookup_index;
  logic       lookup_any;
  logic       scrub_read;
  logic       scrub_write;
  logic       spi_hits_scrub;

  assign spi_write = table_write;
  assign spi_read = table_read && !table_write;

  // A request stays high until its acknowledge has been seen, so it is masked while its read is in flight.
  assign lookup_eligible = lookup_request & ~lookup_pending;

  // grant lookups round-robin after the last one
  always_comb begin
    lookup_grant = '0;
    lookup_index = lookup_last;
    for (int offset = 4; offset >= 1; offset--) begin
      if (lookup_eligible[2'(lookup_last + 2'(offset))]) begin
        lookup_index = 2'(lookup_last + 2'(offset));
      end
    end
    lookup_any = (lookup_eligible != '0) && !spi_write && !spi_read;
    if (lookup_any) begin
      lookup_grant[lookup_index] = 1'b1;
    end
  end

  assign scrub_read = scrub_state == SCRUB_READ_WAIT && !spi_write && !spi_read && lookup_eligible == '0;
  assign scrub_write = scrub_state == SCRUB_WRITE_WAIT && !spi_write && !spi_read && lookup_eligible == '0;
  assign spi_hits_scrub = spi_write && table_address == scrub_address;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lookup_pending <= '0;
      lookup_last <= '0;
    end else begin
      lookup_pending <= lookup_grant | (lookup_pending & ~lookup_ack);
      if (lookup_any) begin
        lookup_last <= lookup_index;
      end
    end
  end

  // encode the write word
  logic [10:0] write_data;
  logic [4:0]  write_check;

  assign write_data = spi_write ? table_write_data : scrub_data;

  secded_encoder #(
    .DATA_WIDTH (11)
  ) u_encoder (
    .data  (write_data),
    .check (write_check)
  );

  // Injection applies to SPI writes only, so that a scrubber write-back never puts an error back. The arm
  // input stays high for a few cycles after inject_done, so the armed write is marked as spent until it falls.
  logic inject_spent;
  logic inject_write;

  assign inject_write = spi_write && inject_arm && !inject_spent;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      inject_spent <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_spent <= inject_arm && (inject_spent || spi_write);
      inject_done <= inject_write;
    end
  end

  // register the SRAM pins
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [15:0] sram_write_data;
  logic [15:0] sram_read_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      sram_write_data <= '0;
    end else begin
      sram_enable <= spi_write || spi_read || lookup_any || scrub_read || scrub_write;
      sram_write <= spi_write || scrub_write;
      if (spi_write || spi_read) begin
        sram_address <= table_address;
      end else if (lookup_any) begin
        sram_address <= lookup_address[lookup_index];
      end else if (scrub_read || scrub_write) begin
        sram_address <= scrub_address;
      end
      if (spi_write || scrub_write) begin
        sram_write_data <= {write_check ^ (inject_write ? inject_pattern : 5'b0), write_data};
      end
    end
  end

  sram_route_table u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // track reads through the SRAM by requester
  logic [5:0]  pin_tag;
  logic [5:0]  macro_tag;
  logic [5:0]  word_tag;
  logic [15:0] word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pin_tag <= '0;
      macro_tag <= '0;
      word_tag <= '0;
      word <= '0;
    end else begin
      pin_tag <= {scrub_read, spi_read, lookup_grant};
      macro_tag <= pin_tag;
      word_tag <= macro_tag;
      if (macro_tag != '0) begin
        word <= sram_read_data;
      end
    end
  end

  // correct the read word
  logic [10:0] corrected_word;
  logic        word_corrected;
  logic        word_uncorrectable;
  logic        word_valid;

  secded_decoder #(
    .DATA_WIDTH (11)
  ) u_decoder (
    .data           (word[10:0]),
    .check          (word[15:11]),
    .corrected_data (corrected_word),
    .corrected      (word_corrected),
    .uncorrectable  (word_uncorrectable)
  );

  assign word_valid = word_tag != '0;

  // register the results
  logic [10:0] result_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lookup_ack <= '0;
      table_read_done <= 1'b0;
      scrub_done <= 1'b0;
      result_data <= '0;
      lookup_ok <= 1'b0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      lookup_ack <= word_tag[3:0];
      table_read_done <= word_tag[4];
      scrub_done <= word_tag[5];
      corrected <= word_valid && word_corrected;
      uncorrectable <= word_valid && word_uncorrectable;
      if (word_valid) begin
        result_data <= corrected_word;
        lookup_ok <= corrected_word[3] && !word_uncorrectable;
      end
    end
  end

  assign lookup_port = result_data[1:0];
  assign lookup_delete = result_data[2];
  assign table_read_data = result_data;
  assign table_read_corrected = corrected;
  assign table_read_uncorrectable = uncorrectable;

  // run the scrubber, one entry per period
  logic [$clog2(SCRUB_PERIOD)-1:0] scrub_timer;
  logic                            scrub_due;

  assign scrub_due = scrub_enable && scrub_timer == '1;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      scrub_timer <= '0;
      scrub_state <= SCRUB_IDLE;
      scrub_address <= '0;
      scrub_data <= '0;
      scrub_skip <= 1'b0;
      scrub_fixed <= 1'b0;
    end else begin
      scrub_timer <= scrub_enable ? scrub_timer + 1'b1 : '0;
      scrub_fixed <= scrub_write;
      case (scrub_state)
        SCRUB_IDLE: begin
          if (scrub_due) begin
            scrub_state <= SCRUB_READ_WAIT;
          end
        end
        SCRUB_READ_WAIT: begin
          if (!scrub_enable) begin
            scrub_state <= SCRUB_IDLE;
          end else if (scrub_read) begin
            scrub_state <= SCRUB_READ_BUSY;
            scrub_skip <= 1'b0;
          end
        end
        SCRUB_READ_BUSY: begin
          if (spi_hits_scrub) begin
            scrub_skip <= 1'b1;
          end
          if (scrub_done) begin
            scrub_data <= result_data;
            if (corrected && !scrub_skip && !spi_hits_scrub) begin
              scrub_state <= SCRUB_WRITE_WAIT;
            end else begin
              scrub_state <= SCRUB_IDLE;
              scrub_address <= scrub_address + 1'b1;
            end
          end
        end
        SCRUB_WRITE_WAIT: begin
          if (scrub_write || spi_hits_scrub) begin
            scrub_state <= SCRUB_IDLE;
            scrub_address <= scrub_address + 1'b1;
          end
        end
        default: begin
          scrub_state <= SCRUB_IDLE;
        end
      endcase
    end
  end

  // check the SPI protocol
  spi_single : assert property (@(posedge clk) disable iff (!reset_n) !(table_write && table_read));

endmodule
