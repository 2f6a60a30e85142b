--- a/rtl/config_port.sv
+++ b/rtl/config_port.sv
@@ -275,14 +275,16 @@
   end
 
   saturating_counter #(
-    .WIDTH     (8),
-    .STEP_BITS (4)
+    .WIDTH       (8),
+    .STEP_BITS   (4)
   ) u_mismatch_count (
-    .clk       (clk),
-    .reset_n   (reset_n),
-    .increment (mismatch_total),
-    .clear     (write_tmr_status && write_data[31]),
-    .count     (mismatch_count)
+    .clk         (clk),
+    .reset_n     (reset_n),
+    .increment   (mismatch_total),
+    .write       (1'b0),
+    .write_value (8'd0),
+    .clear       (write_tmr_status && write_data[31]),
+    .count       (mismatch_count)
   );
 
   // time the soft reset pulses
@@ -321,19 +323,23 @@
 
   for (genvar sram = 0; sram < SRAM_COUNT; sram++) begin : g_ecc_count
     saturating_counter u_corrected (
-      .clk       (clk),
-      .reset_n   (reset_n),
-      .increment (ecc_corrected[sram]),
-      .clear     (write_ecc_count[sram]),
-      .count     (corrected_count[sram])
+      .clk         (clk),
+      .reset_n     (reset_n),
+      .increment   (ecc_corrected[sram]),
+      .write       (write_ecc_count[sram]),
+      .write_value (write_data[7:0]),
+      .clear       (1'b0),
+      .count       (corrected_count[sram])
     );
 
     saturating_counter u_uncorrectable (
-      .clk       (clk),
-      .reset_n   (reset_n),
-      .increment (ecc_uncorrectable[sram]),
-      .clear     (write_ecc_count[sram]),
-      .count     (uncorrectable_count[sram])
+      .clk         (clk),
+      .reset_n     (reset_n),
+      .increment   (ecc_uncorrectable[sram]),
+      .write       (write_ecc_count[sram]),
+      .write_value (write_data[15:8]),
+      .clear       (1'b0),
+      .count       (uncorrectable_count[sram])
     );
   end
 
@@ -345,43 +351,51 @@
   logic [1:0]       transmit_eep_total;
 
   saturating_counter #(
-    .WIDTH (16)
+    .WIDTH       (16)
   ) u_scrub_count (
-    .clk       (clk),
-    .reset_n   (reset_n),
-    .increment (scrub_fixed),
-    .clear     (write_scrub_count && (write_data[15:0] != 16'd0)),
-    .count     (scrub_count)
+    .clk         (clk),
+    .reset_n     (reset_n),
+    .increment   (scrub_fixed),
+    .write       (write_scrub_count),
+    .write_value (write_data[15:0]),
+    .clear       (1'b0),
+    .count       (scrub_count)
   );
 
   for (genvar field = 0; field < 4; field++) begin : g_discards
     saturating_counter u_count (
-      .clk       (clk),
-      .reset_n   (reset_n),
-      .increment (router_events[field]),
-      .clear     (write_discards && (write_data[field*8+:8] != 8'd0)),
-      .count     (discard_count[field])
+      .clk         (clk),
+      .reset_n     (reset_n),
+      .increment   (router_events[field]),
+      .write       (write_discards),
+      .write_value (write_data[field*8+:8]),
+      .clear       (1'b0),
+      .count       (discard_count[field])
     );
   end
 
   saturating_counter u_router_eep (
-    .clk       (clk),
-    .reset_n   (reset_n),
-    .increment (router_events[4]),
-    .clear     (write_eep_count && (write_data[7:0] != 8'd0)),
-    .count     (router_eep_count)
+    .clk         (clk),
+    .reset_n     (reset_n),
+    .increment   (router_events[4]),
+    .write       (write_eep_count),
+    .write_value (write_data[7:0]),
+    .clear       (1'b0),
+    .count       (router_eep_count)
   );
 
   assign transmit_eep_total = 2'(port_events[1][6]) + 2'(port_events[2][6]) + 2'(port_events[3][6]);
 
   saturating_counter #(
-    .STEP_BITS (2)
+    .STEP_BITS   (2)
   ) u_transmit_eep (
-    .clk       (clk),
-    .reset_n   (reset_n),
-    .increment (transmit_eep_total),
-    .clear     (write_eep_count && (write_data[15:8] != 8'd0)),
-    .count     (transmit_eep_count)
+    .clk         (clk),
+    .reset_n     (reset_n),
+    .increment   (transmit_eep_total),
+    .write       (write_eep_count),
+    .write_value (write_data[15:8]),
+    .clear       (1'b0),
+    .count       (transmit_eep_count)
   );
 
   // count port events
@@ -391,21 +405,25 @@
   for (genvar port = 1; port <= 3; port++) begin : g_port_count
     for (genvar field = 0; field < 4; field++) begin : g_stats
       saturating_counter u_count (
-        .clk       (clk),
-        .reset_n   (reset_n),
-        .increment (port_events[port][field]),
-        .clear     (write_port_stats[port] && (write_data[field*8+:8] != 8'd0)),
-        .count     (port_stats_count[port][field])
+        .clk         (clk),
+        .reset_n     (reset_n),
+        .increment   (port_events[port][field]),
+        .write       (write_port_stats[port]),
+        .write_value (write_data[field*8+:8]),
+        .clear       (1'b0),
+        .count       (port_stats_count[port][field])
       );
     end
 
     for (genvar field = 0; field < 2; field++) begin : g_errors
       saturating_counter u_count (
-        .clk       (clk),
-        .reset_n   (reset_n),
-        .increment (port_events[port][field+4]),
-        .clear     (write_ctrl_errors[port] && (write_data[field*8+:8] != 8'd0)),
-        .count     (ctrl_errors_count[port][field])
+        .clk         (clk),
+        .reset_n     (reset_n),
+        .increment   (port_events[port][field+4]),
+        .write       (write_ctrl_errors[port]),
+        .write_value (write_data[field*8+:8]),
+        .clear       (1'b0),
+        .count       (ctrl_errors_count[port][field])
       );
     end
   end
--- a/rtl/saturating_counter.sv
+++ b/rtl/saturating_counter.sv
@@ -7,13 +7,26 @@
   input  logic                 clk,
   input  logic                 reset_n,
   input  logic [STEP_BITS-1:0] increment,
+  input  logic                 write,
+  input  logic [WIDTH-1:0]     write_value,
   input  logic                 clear,
   output logic [WIDTH-1:0]     count
 );
 
-  logic [WIDTH:0] sum;
+  logic [WIDTH:0]   difference;
+  logic [WIDTH:0]   kept_sum;
+  logic [WIDTH:0]   written_sum;
+  logic [WIDTH-1:0] kept_count;
+  logic [WIDTH-1:0] written_count;
 
-  assign sum = {1'b0, count} + (WIDTH + 1)'(increment);
+  // A write takes its value off the count, stopping at 0, before the cycle's increment is added. Both outcomes
+  // are formed in parallel, so that the late address decode only selects between them.
+  assign difference = {1'b0, count} - {1'b0, write_value};
+  assign kept_sum = {1'b0, count} + (WIDTH + 1)'(increment);
+  assign written_sum = difference[WIDTH] ? (WIDTH + 1)'(increment)
+                                         : {1'b0, difference[WIDTH-1:0]} + (WIDTH + 1)'(increment);
+  assign kept_count = kept_sum[WIDTH] ? '1 : kept_sum[WIDTH-1:0];
+  assign written_count = written_sum[WIDTH] ? '1 : written_sum[WIDTH-1:0];
 
   // count, clear first
   always_ff @(posedge clk or negedge reset_n) begin
@@ -21,10 +34,10 @@
       count <= '0;
     end else if (clear) begin
       count <= '0;
-    end else if (sum[WIDTH]) begin
-      count <= '1;
+    end else if (write) begin
+      count <= written_count;
     end else begin
-      count <= sum[WIDTH-1:0];
+      count <= kept_count;
     end
   end
 
