// Configuration port and register file

module config_port
  import sibillini_pkg::*;
(
  input  logic clk,
  input  logic [2:0] reset_copy_n,
  input  logic reset_n,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic [3:1] soft_lane_reset,
  output logic [3:1] soft_core_reset,
  output logic [3:1] port_enable,
  input  logic [3:1] link_active,
  output logic [6:0] inject_arm,
  output logic [6:0] inject_pattern,
  input  logic [6:0] inject_done,
  input  logic [6:0] ecc_corrected,
  input  logic [6:0] ecc_uncorrectable,
  output logic scrub_enable,
  input  logic scrub_fixed,
  input  logic [3:1][6:0] port_events,
  input  logic [4:0] router_events,
  input  logic [5:0] unit_mismatch,
  output logic table_write,
  output logic table_read,
  output logic [7:0] table_address,
  output logic [10:0] table_write_data,
  input  logic table_read_done,
  input  logic [10:0] table_read_data,
  input  logic table_read_corrected,
  input  logic table_read_uncorrectable,
  output logic [VC_COUNT-1:0] inject_available,
  input  logic inject_read_valid,
  input  logic [VC_BITS-1:0] inject_read_vc,
  output logic inject_read_ready,
  output logic inject_data_valid,
  output word_t inject_data,
  output logic [VC_BITS-1:0] inject_data_vc,
  output logic inject_data_error,
  input  logic extract_valid,
  input  logic [VC_BITS-1:0] extract_vc,
  input  word_t extract_word,
  output logic extract_pop,
  output logic extract_release_valid,
  output logic [VC_BITS-1:0] extract_release_vc,
  output logic [7:0] extract_release_count
);

  // name register addresses
  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_SOFT_RESET = 7'h01;
  localparam logic [6:0] ADDRESS_LINK_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_INJECT = 7'h03;
  localparam logic [6:0] ADDRESS_TMR_STATUS = 7'h04;
  localparam logic [6:0] ADDRESS_UPSET = 7'h05;
  localparam logic [6:0] ADDRESS_PORT_ENABLE = 7'h06;
  localparam logic [6:0] ADDRESS_SCRUB_CTRL = 7'h07;
  localparam logic [6:0] ADDRESS_ECC_COUNT = 7'h08;
  localparam logic [6:0] ADDRESS_RT_ADDR = 7'h10;
  localparam logic [6:0] ADDRESS_RT_WDATA = 7'h11;
  localparam logic [6:0] ADDRESS_RT_RDATA = 7'h12;
  localparam logic [6:0] ADDRESS_SCRUB_COUNT = 7'h13;
  localparam logic [6:0] ADDRESS_DISCARDS = 7'h14;
  localparam logic [6:0] ADDRESS_EEP_COUNT = 7'h15;
  localparam logic [6:0] ADDRESS_PORT_STATS = 7'h18;
  localparam logic [6:0] ADDRESS_CTRL_ERRORS = 7'h1C;
  localparam logic [6:0] ADDRESS_INJ_CTRL = 7'h20;
  localparam logic [6:0] ADDRESS_INJ_DATA = 7'h21;
  localparam logic [6:0] ADDRESS_INJ_STATUS = 7'h22;
  localparam logic [6:0] ADDRESS_EXT_STATUS = 7'h24;
  localparam logic [6:0] ADDRESS_EXT_DATA = 7'h25;

  localparam logic [23:0] CHIP_ID = 24'h5B1B01;
  localparam int SRAM_COUNT = 7;
  localparam int MISMATCH_GROUPS = 9;

  // receive SPI transactions
  logic        read_request;
  logic [6:0]  address;
  logic [31:0] read_data;
  logic        read_done;
  logic        write_request;
  logic [31:0] write_data;

  spi_slave u_spi (
    .clk           (clk),
    .reset_n       (reset_n),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .read_request  (read_request),
    .address       (address),
    .read_data     (read_data),
    .read_done     (read_done),
    .write_request (write_request),
    .write_data    (write_data)
  );

  // decode writes
  logic write_soft_reset;
  logic write_inject;
  logic write_tmr_status;
  logic write_upset;
  logic write_port_enable;
  logic write_scrub_ctrl;
  logic write_rt_addr;
  logic write_rt_wdata;
  logic write_scrub_count;
  logic write_discards;
  logic write_eep_count;
  logic write_inj_ctrl;
  logic write_inj_data;
  logic [SRAM_COUNT-1:0] write_ecc_count;
  logic [3:1] write_port_stats;
  logic [3:1] write_ctrl_errors;

  assign write_soft_reset = write_request && (address == ADDRESS_SOFT_RESET);
  assign write_inject = write_request && (address == ADDRESS_INJECT);
  assign write_tmr_status = write_request && (address == ADDRESS_TMR_STATUS);
  assign write_upset = write_request && (address == ADDRESS_UPSET);
  assign write_port_enable = write_request && (address == ADDRESS_PORT_ENABLE);
  assign write_scrub_ctrl = write_request && (address == ADDRESS_SCRUB_CTRL);
  assign write_rt_addr = write_request && (address == ADDRESS_RT_ADDR);
  assign write_rt_wdata = write_request && (address == ADDRESS_RT_WDATA);
  assign write_scrub_count = write_request && (address == ADDRESS_SCRUB_COUNT);
  assign write_discards = write_request && (address == ADDRESS_DISCARDS);
  assign write_eep_count = write_request && (address == ADDRESS_EEP_COUNT);
  assign write_inj_ctrl = write_request && (address == ADDRESS_INJ_CTRL);
  assign write_inj_data = write_request && (address == ADDRESS_INJ_DATA);

  for (genvar sram = 0; sram < SRAM_COUNT; sram++) begin : g_write_ecc
    assign write_ecc_count[sram] = write_request && (address == ADDRESS_ECC_COUNT + 7'(sram));
  end

  for (genvar port = 1; port <= 3; port++) begin : g_write_port
    assign write_port_stats[port] = write_request && (address == ADDRESS_PORT_STATS + 7'(port));
    assign write_ctrl_errors[port] = write_request && (address == ADDRESS_CTRL_ERRORS + 7'(port));
  end

  // decode the test upset
  logic [2:0][2:0]  enable_flip;
  logic [2:0][13:0] inject_flip;
  logic [2:0][0:0]  scrub_flip;
  logic [4:0]       upset_bit;
  logic [1:0]       upset_copy;
  logic [1:0]       upset_register;

  assign upset_bit = write_data[4:0];
  assign upset_copy = write_data[9:8];
  assign upset_register = write_data[13:12];

  always_comb begin
    enable_flip = '0;
    inject_flip = '0;
    scrub_flip = '0;
    if (write_upset && upset_copy != 2'd3) begin
      case (upset_register)
        2'd0: begin
          if (upset_bit < 5'd3) begin
            enable_flip[upset_copy][upset_bit[1:0]] = 1'b1;
          end
        end
        2'd1: begin
          if (upset_bit < 5'd7) begin
            inject_flip[upset_copy][upset_bit[3:0]] = 1'b1;
          end else if (upset_bit >= 5'd8 && upset_bit < 5'd15) begin
            inject_flip[upset_copy][4'(upset_bit - 5'd1)] = 1'b1;
          end
        end
        2'd2: begin
          if (upset_bit == 5'd0) begin
            scrub_flip[upset_copy][0] = 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // hold PORT_ENABLE
  logic [2:0] port_enable_value;
  logic       port_enable_mismatch;

  tmr_register #(
    .WIDTH       (3),
    .RESET_VALUE (3'b111)
  ) u_port_enable (
    .clk          (clk),
    .reset_copy_n (reset_copy_n),
    .next_value   (write_port_enable ? write_data[2:0] : port_enable_value),
    .flip         (enable_flip),
    .value        (port_enable_value),
    .mismatch     (port_enable_mismatch)
  );

  // register for the lane synchronizers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_enable <= 3'b111;
    end else begin
      port_enable <= port_enable_value;
    end
  end

  // hold INJECT, clear done arms
  logic [13:0] inject_value;
  logic [13:0] inject_next;
  logic        inject_mismatch;

  // A write that used its error clears the arm bit even against an SPI write in the same cycle, because the
  // buffer takes a new arm only after the old one has fallen.
  assign inject_next = write_inject ? {write_data[14:8], write_data[6:0] & ~inject_done}
                                    : {inject_value[13:7], inject_value[6:0] & ~inject_done};

  tmr_register #(
    .WIDTH       (14),
    .RESET_VALUE (14'd0)
  ) u_inject (
    .clk          (clk),
    .reset_copy_n (reset_copy_n),
    .next_value   (inject_next),
    .flip         (inject_flip),
    .value        (inject_value),
    .mismatch     (inject_mismatch)
  );

  assign inject_arm = inject_value[6:0];
  assign inject_pattern = inject_value[13:7];

  // hold SCRUB_CTRL
  logic scrub_mismatch;

  tmr_register #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_scrub_ctrl (
    .clk          (clk),
    .reset_copy_n (reset_copy_n),
    .next_value   (write_scrub_ctrl ? write_data[0] : scrub_enable),
    .flip         (scrub_flip),
    .value        (scrub_enable),
    .mismatch     (scrub_mismatch)
  );

  // collect voter disagreements
  logic [MISMATCH_GROUPS-1:0] mismatch_seen;
  logic [MISMATCH_GROUPS-1:0] mismatch_sticky;
  logic [3:0]                 mismatch_total;
  logic [7:0]                 mismatch_count;

  always_comb begin
    mismatch_total = 4'd0;
    for (int group = 0; group < MISMATCH_GROUPS; group++) begin
      mismatch_total = mismatch_total + 4'(mismatch_seen[group]);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      mismatch_seen <= '0;
      mismatch_sticky <= '0;
    end else begin
      mismatch_seen <= {scrub_mismatch, inject_mismatch, port_enable_mismatch, unit_mismatch};
      if (write_tmr_status) begin
        mismatch_sticky <= (mismatch_sticky | mismatch_seen) & ~write_data[MISMATCH_GROUPS-1:0];
      end else begin
        mismatch_sticky <= mismatch_sticky | mismatch_seen;
      end
    end
  end

  saturating_counter #(
    .WIDTH     (8),
    .STEP_BITS (4)
  ) u_mismatch_count (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (mismatch_total),
    .clear     (write_tmr_status && write_data[31]),
    .count     (mismatch_count)
  );

  // time the soft reset pulses
  logic [5:0]      reset_pulse;
  logic [5:0]      reset_start;
  logic [5:0][7:0] reset_remaining;

  assign reset_start = {write_data[6:4], write_data[2:0]} & {6{write_soft_reset}};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reset_pulse <= '0;
      reset_remaining <= '0;
    end else begin
      for (int pulse = 0; pulse < 6; pulse++) begin
        if (reset_start[pulse]) begin
          reset_pulse[pulse] <= 1'b1;
          reset_remaining[pulse] <= 8'(SOFT_RESET_CYCLES - 1);
        end else if (reset_pulse[pulse]) begin
          if (reset_remaining[pulse] == 8'd0) begin
            reset_pulse[pulse] <= 1'b0;
          end else begin
            reset_remaining[pulse] <= reset_remaining[pulse] - 8'd1;
          end
        end
      end
    end
  end

  assign soft_lane_reset = reset_pulse[2:0];
  assign soft_core_reset = reset_pulse[5:3];

  // count SRAM corrections
  logic [SRAM_COUNT-1:0][7:0] corrected_count;
  logic [SRAM_COUNT-1:0][7:0] uncorrectable_count;

  for (genvar sram = 0; sram < SRAM_COUNT; sram++) begin : g_ecc_count
    saturating_counter u_corrected (
      .clk       (clk),
      .reset_n   (reset_n),
      .increment (ecc_corrected[sram]),
      .clear     (write_ecc_count[sram]),
      .count     (corrected_count[sram])
    );

    saturating_counter u_uncorrectable (
      .clk       (clk),
      .reset_n   (reset_n),
      .increment (ecc_uncorrectable[sram]),
      .clear     (write_ecc_count[sram]),
      .count     (uncorrectable_count[sram])
    );
  end

  // count router and scrubber events
  logic [15:0]      scrub_count;
  logic [3:0][7:0]  discard_count;
  logic [7:0]       router_eep_count;
  logic [7:0]       transmit_eep_count;
  logic [1:0]       transmit_eep_total;

  saturating_counter #(
    .WIDTH (16)
  ) u_scrub_count (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (scrub_fixed),
    .clear     (write_scrub_count && (write_data[15:0] != 16'd0)),
    .count     (scrub_count)
  );

  for (genvar field = 0; field < 4; field++) begin : g_discards
    saturating_counter u_count (
      .clk       (clk),
      .reset_n   (reset_n),
      .increment (router_events[field]),
      .clear     (write_discards && (write_data[field*8+:8] != 8'd0)),
      .count     (discard_count[field])
    );
  end

  saturating_counter u_router_eep (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (router_events[4]),
    .clear     (write_eep_count && (write_data[7:0] != 8'd0)),
    .count     (router_eep_count)
  );

  assign transmit_eep_total = 2'(port_events[1][6]) + 2'(port_events[2][6]) + 2'(port_events[3][6]);

  saturating_counter #(
    .STEP_BITS (2)
  ) u_transmit_eep (
    .clk       (clk),
    .reset_n   (reset_n),
    .increment (transmit_eep_total),
    .clear     (write_eep_count && (write_data[15:8] != 8'd0)),
    .count     (transmit_eep_count)
  );

  // count port events
  logic [3:1][3:0][7:0] port_stats_count;
  logic [3:1][1:0][7:0] ctrl_errors_count;

  for (genvar port = 1; port <= 3; port++) begin : g_port_count
    for (genvar field = 0; field < 4; field++) begin : g_stats
      saturating_counter u_count (
        .clk       (clk),
        .reset_n   (reset_n),
        .increment (port_events[port][field]),
        .clear     (write_port_stats[port] && (write_data[field*8+:8] != 8'd0)),
        .count     (port_stats_count[port][field])
      );
    end

    for (genvar field = 0; field < 2; field++) begin : g_errors
      saturating_counter u_count (
        .clk       (clk),
        .reset_n   (reset_n),
        .increment (port_events[port][field+4]),
        .clear     (write_ctrl_errors[port] && (write_data[field*8+:8] != 8'd0)),
        .count     (ctrl_errors_count[port][field])
      );
    end
  end

  // access the routing table
  logic [7:0]  table_entry_address;
  logic [10:0] table_entry_data;
  logic        table_entry_corrected;
  logic        table_entry_uncorrectable;
  logic        table_entry_done;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      table_entry_address <= 8'd0;
      table_read <= 1'b0;
      table_write <= 1'b0;
      table_write_data <= 11'd0;
      table_entry_data <= 11'd0;
      table_entry_corrected <= 1'b0;
      table_entry_uncorrectable <= 1'b0;
      table_entry_done <= 1'b0;
    end else begin
      table_read <= write_rt_addr;
      table_write <= write_rt_wdata;
      if (write_rt_addr) begin
        table_entry_address <= write_data[7:0];
      end
      if (write_rt_wdata) begin
        table_write_data <= write_data[10:0];
      end

      // clear done until the result returns
      if (write_rt_addr) begin
        table_entry_done <= 1'b0;
      end else if (table_read_done) begin
        table_entry_done <= 1'b1;
        table_entry_data <= table_read_data;
        table_entry_corrected <= table_read_corrected;
        table_entry_uncorrectable <= table_read_uncorrectable;
      end
    end
  end

  assign table_address = table_entry_address;

  // check injected words
  logic [3:0] inject_k;
  logic [2:0] inject_vc;
  logic       inject_vc_valid;
  logic       inject_full;
  logic [4:0] inject_free;
  logic       inject_lost;
  logic       inject_lost_pending;

  assign inject_vc_valid = (32'(inject_vc) < VC_COUNT);

  // queue injected words
  injection_queue u_injection_queue (
    .clk          (clk),
    .reset_n      (reset_n),
    .push         (write_inj_data && inject_vc_valid),
    .push_vc      (VC_BITS'(inject_vc)),
    .push_word    ({inject_k, write_data}),
    .full         (inject_full),
    .free_entries (inject_free),
    .available    (inject_available),
    .read_valid   (inject_read_valid),
    .read_vc      (inject_read_vc),
    .data_valid   (inject_data_valid),
    .data         (inject_data),
    .data_vc      (inject_data_vc)
  );

  assign inject_read_ready = 1'b1;
  assign inject_data_error = 1'b0;

  // queue extracted words
  logic [4:0]         extract_count;
  word_t              extract_head;
  logic [VC_BITS-1:0] extract_head_vc;
  logic               extract_pop_pending;
  logic               extract_remove;

  assign extract_remove = read_done && extract_pop_pending;

  extraction_queue u_extraction_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (extract_valid),
    .push_vc   (extract_vc),
    .push_word (extract_word),
    .pop       (extract_remove),
    .count     (extract_count),
    .head_word (extract_head),
    .head_vc   (extract_head_vc)
  );

  // Read side effects wait for the 40th bit, so an aborted read changes nothing.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      inject_k <= 4'd0;
      inject_vc <= 3'd0;
      inject_lost <= 1'b0;
      inject_lost_pending <= 1'b0;
      extract_pop_pending <= 1'b0;
      extract_pop <= 1'b0;
      extract_release_valid <= 1'b0;
      extract_release_vc <= '0;
    end else begin
      if (write_inj_ctrl) begin
        inject_k <= write_data[3:0];
        inject_vc <= write_data[10:8];
      end

      if (read_request) begin
        inject_lost_pending <= (address == ADDRESS_INJ_STATUS) && inject_lost;
        extract_pop_pending <= (address == ADDRESS_EXT_DATA) && (extract_count != 5'd0);
      end else if (read_done) begin
        inject_lost_pending <= 1'b0;
        extract_pop_pending <= 1'b0;
      end

      if (write_inj_data && (inject_full || !inject_vc_valid)) begin
        inject_lost <= 1'b1;
      end else if (read_done && inject_lost_pending) begin
        inject_lost <= 1'b0;
      end

      extract_pop <= extract_remove;
      extract_release_valid <= extract_remove;
      extract_release_vc <= extract_head_vc;
    end
  end

  assign extract_release_count = 8'd1;

  // select the read value
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (address)
      ADDRESS_ID: read_value = {CHIP_ID, 8'(VC_COUNT)};
      ADDRESS_SOFT_RESET: read_value = {25'd0, reset_pulse[5:3], 1'b0, reset_pulse[2:0]};
      ADDRESS_LINK_STATUS: read_value = {29'd0, link_active};
      ADDRESS_INJECT: read_value = {17'd0, inject_value[13:7], 1'b0, inject_value[6:0]};
      ADDRESS_TMR_STATUS: read_value = {mismatch_count, 8'd0, 7'd0, mismatch_sticky};
      ADDRESS_PORT_ENABLE: read_value = {29'd0, port_enable_value};
      ADDRESS_SCRUB_CTRL: read_value = {31'd0, scrub_enable};
      ADDRESS_RT_ADDR: read_value = {24'd0, table_entry_address};
      ADDRESS_RT_RDATA: read_value = {table_entry_done, 13'd0, table_entry_uncorrectable, table_entry_corrected,
                                      5'd0, table_entry_data};
      ADDRESS_SCRUB_COUNT: read_value = {16'd0, scrub_count};
      ADDRESS_DISCARDS: read_value = discard_count;
      ADDRESS_EEP_COUNT: read_value = {16'd0, transmit_eep_count, router_eep_count};
      ADDRESS_INJ_CTRL: read_value = {21'd0, inject_vc, 4'd0, inject_k};
      ADDRESS_INJ_STATUS: read_value = {23'd0, inject_lost, 3'd0, inject_free};
      ADDRESS_EXT_STATUS: read_value = (extract_count == 5'd0) ? 32'd0
                                     : {17'd0, 3'(extract_head_vc), extract_head[35:32], 3'd0, extract_count};
      ADDRESS_EXT_DATA: read_value = (extract_count == 5'd0) ? 32'd0 : extract_head[31:0];
      default: begin
        for (int sram = 0; sram < SRAM_COUNT; sram++) begin
          if (address == ADDRESS_ECC_COUNT + 7'(sram)) begin
            read_value = {16'd0, uncorrectable_count[sram], corrected_count[sram]};
          end
        end
        for (int port = 1; port <= 3; port++) begin
          if (address == ADDRESS_PORT_STATS + 7'(port)) begin
            read_value = port_stats_count[port];
          end
          if (address == ADDRESS_CTRL_ERRORS + 7'(port)) begin
            read_value = {16'd0, ctrl_errors_count[port]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= 32'd0;
    end else if (read_request) begin
      read_data <= read_value;
    end
  end

endmodule
