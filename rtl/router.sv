// Router and crossbar

module router
  import sibillini_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic [3:0]                port_up,
  input  logic [3:0][VC_COUNT-1:0]  input_available,
  output logic [3:0]                input_read_valid,
  output logic [3:0][VC_BITS-1:0]   input_read_vc,
  input  logic [3:0]                input_read_ready,
  input  logic [3:0]                input_data_valid,
  input  word_t [3:0]               input_data,
  input  logic [3:0][VC_BITS-1:0]   input_data_vc,
  input  logic [3:0]                input_data_error,
  output logic [3:0]                output_valid,
  output logic [3:0][VC_BITS-1:0]   output_vc,
  output word_t [3:0]               output_word,
  input  logic [3:0]                output_fifo_pop,
  input  logic [3:0]                output_release_valid,
  input  logic [3:0][VC_BITS-1:0]   output_release_vc,
  input  logic [3:0][7:0]           output_release_count,
  output logic [3:0]                lookup_request,
  output logic [3:0][7:0]           lookup_address,
  input  logic [3:0]                lookup_ack,
  input  logic [1:0]                lookup_port,
  input  logic                      lookup_delete,
  input  logic                      lookup_ok,
  output logic [4:0]                events
);

  // input side signals
  logic [3:0][3:0]                 port_request;
  logic [3:0][VC_BITS-1:0]         request_vc;
  logic [3:0]                      port_grant;
  logic [3:0][VC_COUNT-1:0]        route_request;
  logic [3:0][VC_COUNT-1:0]        owning;
  logic [3:0][VC_COUNT-1:0][1:0]   target;
  logic [3:0][VC_COUNT-1:0]        route_grant;
  logic [3:0]                      refused_valid;
  logic [3:0][1:0]                 refused_port;
  logic [3:0][VC_BITS-1:0]         refused_vc;
  logic [3:0]                      refund_valid;
  logic [3:0][1:0]                 refund_port;
  logic [3:0][VC_BITS-1:0]         refund_vc;
  logic [3:0]                      word_valid;
  logic [3:0][1:0]                 word_port;
  logic [3:0][VC_BITS-1:0]         word_vc;
  word_t [3:0]                     word;
  logic [3:0][4:0][VC_BITS:0]      event_count;

  // output side signals
  logic [3:0][3:0]                 output_grant;
  logic [3:0][VC_COUNT-1:0]        credit_ok;
  logic [3:0][3:0][VC_COUNT-1:0]   output_route_request;
  logic [3:0][3:0][VC_COUNT-1:0]   output_owning;
  logic [3:0][3:0][VC_COUNT-1:0]   output_route_grant;

  for (genvar source = 0; source < 4; source++) begin : g_input
    router_input u_input (
      .clk            (clk),
      .reset_n        (reset_n),
      .input_up       (port_up[source]),
      .port_up        (port_up),
      .available      (input_available[source]),
      .read_valid     (input_read_valid[source]),
      .read_vc        (input_read_vc[source]),
      .read_ready     (input_read_ready[source]),
      .data_valid     (input_data_valid[source]),
      .data           (input_data[source]),
      .data_vc        (input_data_vc[source]),
      .data_error     (input_data_error[source]),
      .credit_ok      (credit_ok),
      .port_request   (port_request[source]),
      .request_vc     (request_vc[source]),
      .port_grant     (port_grant[source]),
      .route_request  (route_request[source]),
      .owning         (owning[source]),
      .target         (target[source]),
      .route_grant    (route_grant[source]),
      .refused_valid  (refused_valid[source]),
      .refused_port   (refused_port[source]),
      .refused_vc     (refused_vc[source]),
      .refund_valid   (refund_valid[source]),
      .refund_port    (refund_port[source]),
      .refund_vc      (refund_vc[source]),
      .word_valid     (word_valid[source]),
      .word_port      (word_port[source]),
      .word_vc        (word_vc[source]),
      .word           (word[source]),
      .lookup_request (lookup_request[source]),
      .lookup_address (lookup_address[source]),
      .lookup_ack     (lookup_ack[source]),
      .lookup_port    (lookup_port),
      .lookup_delete  (lookup_delete),
      .lookup_ok      (lookup_ok),
      .event_count    (event_count[source])
    );
  end

  // steer input requests to their outputs
  always_comb begin
    for (int source = 0; source < 4; source++) begin
      port_grant[source] = 1'b0;
      for (int sink = 0; sink < 4; sink++) begin
        port_grant[source] = port_grant[source] | output_grant[sink][source];
      end
      for (int vc = 0; vc < VC_COUNT; vc++) begin
        route_grant[source][vc] = 1'b0;
        for (int sink = 0; sink < 4; sink++) begin
          output_route_request[sink][source][vc] = route_request[source][vc] && (target[source][vc] == 2'(sink));
          output_owning[sink][source][vc] = owning[source][vc] && (target[source][vc] == 2'(sink));
          route_grant[source][vc] = route_grant[source][vc] | output_route_grant[sink][source][vc];
        end
      end
    end
  end

  for (genvar sink = 0; sink < 4; sink++) begin : g_output
    localparam int FIFO_DEPTH = (sink == 0) ? PORT0_FIFO_DEPTH : WRITE_FIFO_DEPTH;
    localparam int REGION_DEPTH = (sink == 0) ? PORT0_FIFO_DEPTH : RETRY_REGION;

    logic [3:0] requesting;
    logic [3:0] refused_here;
    logic [3:0] refund_here;
    logic [3:0] word_here;

    always_comb begin
      for (int source = 0; source < 4; source++) begin
        requesting[source] = port_request[source][sink];
        refused_here[source] = refused_valid[source] && (refused_port[source] == 2'(sink));
        refund_here[source] = refund_valid[source] && (refund_port[source] == 2'(sink));
        word_here[source] = word_valid[source] && (word_port[source] == 2'(sink));
      end
    end

    router_output #(
      .FIFO_DEPTH   (FIFO_DEPTH),
      .REGION_DEPTH (REGION_DEPTH)
    ) u_output (
      .clk           (clk),
      .reset_n       (reset_n),
      .port_up       (port_up[sink]),
      .request       (requesting),
      .request_vc    (request_vc),
      .grant         (output_grant[sink]),
      .credit_ok     (credit_ok[sink]),
      .fifo_pop      (output_fifo_pop[sink]),
      .release_valid (output_release_valid[sink]),
      .release_vc    (output_release_vc[sink]),
      .release_count (output_release_count[sink]),
      .refused       (refused_here),
      .refused_vc    (refused_vc),
      .refund        (refund_here),
      .refund_vc     (refund_vc),
      .route_request (output_route_request[sink]),
      .owning        (output_owning[sink]),
      .route_grant   (output_route_grant[sink]),
      .word_valid    (word_here),
      .word_vc       (word_vc),
      .word          (word),
      .output_valid  (output_valid[sink]),
      .output_vc     (output_vc[sink]),
      .output_word   (output_word[sink])
    );
  end

  // Several inputs can raise one event in a cycle, so each event keeps a
  // count and pulses once per cycle until the count is empty.
  for (genvar kind = 0; kind < 5; kind++) begin : g_event
    logic [5:0] pending;
    logic [6:0] total;
    logic       fire;

    always_comb begin
      total = 7'(pending);
      for (int source = 0; source < 4; source++) begin
        total = total + 7'(event_count[source][kind]);
      end
    end

    assign fire = total != '0;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        pending <= '0;
        events[kind] <= 1'b0;
      end else begin
        pending <= (total > 7'd64) ? 6'd63 : 6'(total - 7'(fire));
        events[kind] <= fire;
      end
    end
  end

endmodule
