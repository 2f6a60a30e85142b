// Clock gate wrapper bench

`timescale 1ns/10ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;
  int   stray_edges = 0;
  int   failures = 0;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #5 clk = ~clk;

  // count gated edges, and those that do not come with a clock edge
  always @(posedge gated_clk) begin
    gated_edges++;
    if (!clk) begin
      stray_edges++;
    end
  end

  task automatic expect_edges(input string name, input int cycles, input int expected);
    int first;
    first = gated_edges;
    repeat (cycles) @(posedge clk);
    #1;
    if (gated_edges - first != expected) begin
      $display("clock_gate_tb: FAIL %s: %0d gated edges in %0d cycles, %0d expected", name, gated_edges - first, cycles, expected);
      failures++;
    end else begin
      $display("clock_gate_tb: %s: %0d gated edges in %0d cycles", name, gated_edges - first, cycles);
    end
  endtask

  initial begin
    // closed from the start: the latch takes the enable in the first low phase
    @(negedge clk);
    expect_edges("closed", 20, 0);

    // open on the functional enable
    @(negedge clk);
    enable = 1'b1;
    expect_edges("enable", 20, 20);

    // open on the test enable alone, as in scan shift
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b1;
    expect_edges("test enable", 20, 20);

    // An enable that rises in the high phase must wait for the next edge.
    @(negedge clk);
    test_enable = 1'b0;
    @(posedge clk);
    #2;
    enable = 1'b1;
    #2;
    enable = 1'b0;
    expect_edges("enable pulse in the high phase", 3, 0);

    // An enable that falls in the high phase must not cut the pulse.
    @(negedge clk);
    enable = 1'b1;
    @(posedge clk);
    #1;
    enable = 1'b0;
    #2;
    if (!gated_clk) begin
      $display("clock_gate_tb: FAIL the gated pulse ended with its enable");
      failures++;
    end
    expect_edges("closed again", 10, 0);

    if (stray_edges != 0) begin
      $display("clock_gate_tb: FAIL %0d gated edges came without a clock edge", stray_edges);
      failures++;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
