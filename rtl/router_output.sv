// Router output port

module router_output
  import sibillini_pkg::*;
#(
  parameter int FIFO_DEPTH = WRITE_FIFO_DEPTH,
  parameter int REGION_DEPTH = RETRY_REGION
) (
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      port_up,
  input  logic [3:0]                request,
  input  logic [3:0][VC_BITS-1:0]   request_vc,
  output logic [3:0]                grant,
  output logic [VC_COUNT-1:0]       credit_ok,
  input  logic                      fifo_pop,
  input  logic                      release_valid,
  input  logic [VC_BITS-1:0]        release_vc,
  input  logic [7:0]                release_count,
  input  logic [3:0]                refused,
  input  logic [3:0][VC_BITS-1:0]   refused_vc,
  input  logic [3:0]                refund,
  input  logic [3:0][VC_BITS-1:0]   refund_vc,
  input  logic [3:0][VC_COUNT-1:0]  route_request,
  input  logic [3:0][VC_COUNT-1:0]  owning,
  output logic [3:0][VC_COUNT-1:0]  route_grant,
  input  logic [3:0]                word_valid,
  input  logic [3:0][VC_BITS-1:0]   word_vc,
  input  word_t [3:0]               word,
  output logic                      output_valid,
  output logic [VC_BITS-1:0]        output_vc,
  output word_t                     output_word
);

  localparam int FIFO_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int REGION_BITS = $clog2(REGION_DEPTH + 1);
  localparam int SUM_BITS = ((REGION_BITS > 8) ? REGION_BITS : 8) + 2;

  logic [FIFO_BITS-1:0] fifo_credit;
  logic [VC_COUNT-1:0][REGION_BITS-1:0] region_credit;

  // one word a cycle, inputs in turn
  logic granted;
  logic [VC_BITS-1:0] granted_vc;

  round_robin_arbiter #(
    .WIDTH (4)
  ) u_arbiter (
    .clk     (clk),
    .reset_n (reset_n),
    .request (request),
    .advance (granted),
    .grant   (grant)
  );

  assign granted = request != '0;

  always_comb begin
    granted_vc = '0;
    for (int source = 0; source < 4; source++) begin
      if (grant[source]) begin
        granted_vc = request_vc[source];
      end
    end
  end

  // credit the write FIFO
  logic [FIFO_BITS+1:0] fifo_returned;
  logic [FIFO_BITS+1:0] fifo_base;

  always_comb begin
    fifo_returned = (FIFO_BITS + 2)'(fifo_pop);
    for (int source = 0; source < 4; source++) begin
      fifo_returned = fifo_returned + (FIFO_BITS + 2)'(refused[source]) + (FIFO_BITS + 2)'(refund[source]);
    end
    fifo_base = (FIFO_BITS + 2)'(fifo_credit) + fifo_returned;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fifo_credit <= FIFO_BITS'(FIFO_DEPTH);
    end else if (!port_up) begin
      fifo_credit <= FIFO_BITS'(FIFO_DEPTH);
    end else if (granted) begin
      fifo_credit <= FIFO_BITS'(fifo_base - 1'b1);
    end else begin
      fifo_credit <= FIFO_BITS'(fifo_base);
    end
  end

  // credit each retry region
  for (genvar vc = 0; vc < VC_COUNT; vc++) begin : g_region
    logic [SUM_BITS-1:0] returned;
    logic [SUM_BITS-1:0] base;

    always_comb begin
      returned = '0;
      if (release_valid && (release_vc == VC_BITS'(vc))) begin
        returned = SUM_BITS'(release_count);
      end
      for (int source = 0; source < 4; source++) begin
        if (refused[source] && (refused_vc[source] == VC_BITS'(vc))) begin
          returned = returned + 1'b1;
        end
        if (refund[source] && (refund_vc[source] == VC_BITS'(vc))) begin
          returned = returned + 1'b1;
        end
      end
      base = SUM_BITS'(region_credit[vc]) + returned;
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        region_credit[vc] <= REGION_BITS'(REGION_DEPTH);
      end else if (!port_up) begin
        region_credit[vc] <= REGION_BITS'(REGION_DEPTH);
      end else if (granted && (granted_vc == VC_BITS'(vc))) begin
        region_credit[vc] <= REGION_BITS'(base - 1'b1);
      end else begin
        region_credit[vc] <= REGION_BITS'(base);
      end
    end

    assign credit_ok[vc] = (fifo_credit != '0) && (region_credit[vc] != '0);

    region_bound : assert property (@(posedge clk) disable iff (!reset_n)
      port_up |-> (base <= SUM_BITS'(REGION_DEPTH)));
  end

  fifo_bound : assert property (@(posedge clk) disable iff (!reset_n)
    port_up |-> (fifo_base <= (FIFO_BITS + 2)'(FIFO_DEPTH)));

  // output VC ownership, one owner from header to end
  for (genvar vc = 0; vc < VC_COUNT; vc++) begin : g_owner
    logic [3:0] requesting;
    logic [3:0] winner;
    logic       busy;
    logic       acquired;

    always_comb begin
      for (int source = 0; source < 4; source++) begin
        requesting[source] = route_request[source][vc];
      end
    end

    always_comb begin
      busy = 1'b0;
      for (int source = 0; source < 4; source++) begin
        busy = busy | owning[source][vc];
      end
    end

    round_robin_arbiter #(
      .WIDTH (4)
    ) u_owner_arbiter (
      .clk     (clk),
      .reset_n (reset_n),
      .request (requesting),
      .advance (acquired),
      .grant   (winner)
    );

    assign acquired = !busy && port_up && (requesting != '0);

    always_comb begin
      for (int source = 0; source < 4; source++) begin
        route_grant[source][vc] = acquired && winner[source];
      end
    end

    single_owner : assert property (@(posedge clk) disable iff (!reset_n)
      $onehot0({owning[3][vc], owning[2][vc], owning[1][vc], owning[0][vc]}));
  end

  // crossbar output register
  logic  selected_valid;
  logic [VC_BITS-1:0] selected_vc;
  word_t selected_word;

  always_comb begin
    selected_valid = 1'b0;
    selected_vc = '0;
    selected_word = '0;
    for (int source = 0; source < 4; source++) begin
      if (word_valid[source]) begin
        selected_valid = 1'b1;
        selected_vc = selected_vc | word_vc[source];
        selected_word = selected_word | word[source];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      output_vc <= '0;
      output_word <= '0;
    end else begin
      output_valid <= selected_valid && port_up;
      if (selected_valid) begin
        output_vc <= selected_vc;
        output_word <= selected_word;
      end
    end
  end

  one_word : assert property (@(posedge clk) disable iff (!reset_n)
    $onehot0(word_valid));

endmodule
