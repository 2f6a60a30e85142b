// Lane initialization state machine, triplicated

module lane_state (
  input  logic       clk,
  input  logic [2:0] reset_copy_n,
  input  logic       enable,
  input  logic       restart,
  input  logic       rx_strobe,
  input  logic       rx_init1,
  input  logic       rx_init2,
  input  logic       rx_control,
  input  logic       rx_invalid,
  input  logic       tx_strobe,
  output logic       active,
  output logic       active_next,
  output logic       send_init2,
  output logic       mismatch
);

  localparam logic [2:0] DISABLED = 3'd0;
  localparam logic [2:0] WAIT_INIT = 3'd1;
  localparam logic [2:0] SEND_INIT2 = 3'd2;
  localparam logic [2:0] ACTIVE = 3'd3;
  localparam logic [2:0] LOST = 3'd4;

  localparam int SEND_INIT2_LIMIT = 1024;
  localparam int LOST_WORDS = 16;
  localparam int INIT2_SENT_MIN = 4;

  typedef struct packed {
    logic [2:0] state;
    logic [1:0] received;
    logic [9:0] sent;
  } lane_status_t;

  lane_status_t status_copy_a;
  lane_status_t status_copy_b;
  lane_status_t status_copy_c;
  lane_status_t status;
  lane_status_t status_next;

  // vote the copies
  voter #(
    .WIDTH ($bits(lane_status_t))
  ) u_voter (
    .copy_a   (status_copy_a),
    .copy_b   (status_copy_b),
    .copy_c   (status_copy_c),
    .voted    (status),
    .mismatch (mismatch)
  );

  // compute the next state
  always_comb begin
    status_next = status;
    if (tx_strobe && (status.state == SEND_INIT2 || status.state == LOST)) begin
      status_next.sent = status.sent + 10'd1;
    end

    case (status.state)
      DISABLED: begin
        if (enable) begin
          status_next.state = WAIT_INIT;
        end
      end

      WAIT_INIT: begin
        if (rx_strobe) begin
          if (rx_init1 || rx_init2) begin
            status_next.received = 2'd1;
            if (status.received == 2'd1) begin
              status_next.state = SEND_INIT2;
            end
          end else begin
            status_next.received = 2'd0;
          end
        end
      end

      SEND_INIT2: begin
        if (rx_strobe && rx_init2 && status.received != 2'd2) begin
          status_next.received = status.received + 2'd1;
        end
        if (status.received == 2'd2 && status.sent >= 10'(INIT2_SENT_MIN)) begin
          status_next.state = ACTIVE;
        end else if (rx_strobe && rx_control && status.received != 2'd0) begin
          status_next.state = ACTIVE;
        end else if (tx_strobe && status.sent == 10'(SEND_INIT2_LIMIT - 1)) begin
          status_next.state = WAIT_INIT;
        end
      end

      ACTIVE: begin
        if (restart || (rx_strobe && rx_init1)) begin
          status_next.state = LOST;
        end else if (rx_strobe) begin
          if (rx_invalid) begin
            status_next.received = status.received + 2'd1;
            if (status.received == 2'd3) begin
              status_next.state = LOST;
            end
          end else begin
            status_next.received = 2'd0;
          end
        end
      end

      LOST: begin
        if (tx_strobe && status.sent == 10'(LOST_WORDS - 1)) begin
          status_next.state = WAIT_INIT;
        end
      end

      default: begin
        status_next.state = LOST;
      end
    endcase

    // drop to DISABLED when disabled
    if (!enable) begin
      status_next.state = DISABLED;
    end

    // restart counters on entry
    if (status_next.state != status.state) begin
      status_next.received = 2'd0;
      status_next.sent = 10'd0;
    end
  end

  // load all three copies
  always_ff @(posedge clk or negedge reset_copy_n[0]) begin
    if (!reset_copy_n[0]) begin
      status_copy_a <= '{state: DISABLED, received: 2'd0, sent: 10'd0};
    end else begin
      status_copy_a <= status_next;
    end
  end

  always_ff @(posedge clk or negedge reset_copy_n[1]) begin
    if (!reset_copy_n[1]) begin
      status_copy_b <= '{state: DISABLED, received: 2'd0, sent: 10'd0};
    end else begin
      status_copy_b <= status_next;
    end
  end

  always_ff @(posedge clk or negedge reset_copy_n[2]) begin
    if (!reset_copy_n[2]) begin
      status_copy_c <= '{state: DISABLED, received: 2'd0, sent: 10'd0};
    end else begin
      status_copy_c <= status_next;
    end
  end

  assign active = (status.state == ACTIVE);
  assign active_next = (status_next.state == ACTIVE);
  assign send_init2 = (status.state == SEND_INIT2);

endmodule
