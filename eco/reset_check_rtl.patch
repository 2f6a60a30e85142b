--- a/rtl/frame_layer.sv
+++ b/rtl/frame_layer.sv
@@ -182,9 +182,22 @@
     end
   end
 
+  // Hold the FIFO check off until a reset has reached this layer. An asynchronous reset that is
+  // already low at time zero gives the simulator no edge, so reset_n and tx_write keep their random
+  // start values until the first clock edge. Only the check reads the flag, so synthesis removes it.
+  logic reset_applied = 1'b0;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      reset_applied <= 1'b1;
+    end else begin
+      reset_applied <= reset_applied;
+    end
+  end
+
   // the transmit crossing FIFO is never written when full
   always_ff @(posedge clk) begin
-    if (reset_n && tx_write) begin
+    if (reset_applied && reset_n && tx_write) begin
       transmit_fifo_room : assert (tx_free != 4'd0)
         else $error("transmit crossing FIFO written while full");
     end
--- a/rtl/frame_transmitter.sv
+++ b/rtl/frame_transmitter.sv
@@ -777,9 +777,21 @@
     end
   end
 
+  // Hold the read check off until a reset has reached the transmitter, as in the frame layer: a reset
+  // that is low from time zero gives the simulator no edge before the first clock.
+  logic reset_applied = 1'b0;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      reset_applied <= 1'b1;
+    end else begin
+      reset_applied <= reset_applied;
+    end
+  end
+
   // returned data must line up with the reads
   always_ff @(posedge clk) begin
-    if (reset_n && link_up && read_pipe[READ_LATENCY]) begin
+    if (reset_applied && reset_n && link_up && read_pipe[READ_LATENCY]) begin
       assert (retry_data_valid)
         else $error("retry buffer data did not return %0d cycles after the read", READ_LATENCY);
     end
