--- a/rtl/frame_layer.sv
+++ b/rtl/frame_layer.sv
@@ -14,6 +14,7 @@
   output logic tx_write,
   output word_t tx_word,
   input  logic [3:0] tx_free,
+  input  logic tx_reset_n,
   output logic buffer_write_valid,
   output logic [VC_BITS-1:0] buffer_write_vc,
   output word_t buffer_write_word,
@@ -198,9 +199,10 @@
     end
   end
 
-  // the transmit crossing FIFO is never written when full
+  // The transmit crossing FIFO is never written when full. A lane soft reset clears the FIFO's write side
+  // under a word that was already decided, which is then lost with the link.
   always_ff @(posedge clk) begin
-    if (reset_applied && reset_n && tx_write) begin
+    if (reset_applied && reset_n && tx_reset_n && tx_write) begin
       transmit_fifo_room : assert (tx_free != 4'd0)
         else $error("transmit crossing FIFO written while full");
     end
--- a/rtl/frame_receiver.sv
+++ b/rtl/frame_receiver.sv
@@ -48,6 +48,7 @@
   logic       control_good;
   logic       vc_in_range;
   logic       needs_vc;
+  logic       link_code;
 
   assign word_k = rx_word[35:32];
   assign byte0 = rx_word[7:0];
@@ -61,6 +62,9 @@
   assign vc_in_range = byte1 < 8'(VC_COUNT);
   assign needs_vc = (byte0 == SYM_SDF) || (byte0 == SYM_FCT);
 
+  // The lane keeps back exact IDLE, INIT1 and INIT2 words, so one that arrives here is damaged.
+  assign link_code = (byte0 == SYM_IDLE) || (byte0 == SYM_INIT1) || (byte0 == SYM_INIT2);
+
   // decode stage
   logic  decoded_data;
   logic  decoded_sdf;
@@ -92,7 +96,7 @@
       decoded_ack <= control_usable && (byte0 == SYM_ACK);
       decoded_nack <= control_usable && (byte0 == SYM_NACK);
       decoded_fct <= control_usable && (byte0 == SYM_FCT);
-      decoded_bad <= accepted && control_code && !(control_good && (vc_in_range || !needs_vc));
+      decoded_bad <= accepted && control_code && (!(control_good && (vc_in_range || !needs_vc)) || link_code);
     end
   end
 
@@ -128,6 +132,7 @@
   logic [15:0]            frame_crc;
   logic [LENGTH_BITS-1:0] frame_length;
   logic                   frame_fault;
+  logic                   frame_overflow;
   logic [7:0]             expected;
   logic                   nack_outstanding;
 
@@ -138,6 +143,7 @@
   logic [15:0]            frame_crc_next;
   logic [LENGTH_BITS-1:0] frame_length_next;
   logic                   frame_fault_next;
+  logic                   frame_overflow_next;
   logic [7:0]             expected_next;
   logic                   write_next;
   logic                   commit_next;
@@ -151,15 +157,19 @@
   logic       duplicate;
   logic       frame_good;
   logic       late_overflow;
+  logic       length_room;
   logic       write_room;
 
   assign sequence_lag = expected - frame_sequence;
   assign duplicate = (sequence_lag != 8'd0) && !sequence_lag[7];
   assign frame_good = (frame_crc == {decoded_word[15:8], decoded_word[23:16]}) && !frame_fault && (frame_length != '0);
 
-  // a write presented while its region is full is counted against the frame
+  // The CRC and length run over every word up to the longest frame. A word that finds its region full, or a
+  // write presented while the region is full, overflows the frame, which then cannot be committed but can
+  // still be acknowledged as a duplicate.
   assign late_overflow = buffer_write_valid && buffer_region_full[buffer_write_vc];
-  assign write_room = !frame_fault && !late_overflow && (frame_length != LENGTH_BITS'(MAX_FRAME)) && !buffer_region_full[frame_vc];
+  assign length_room = !frame_fault && (frame_length != LENGTH_BITS'(MAX_FRAME));
+  assign write_room = !frame_overflow && !late_overflow && !buffer_region_full[frame_vc];
 
   // frame reception
   always_comb begin
@@ -169,7 +179,8 @@
     frame_sequence_next = frame_sequence;
     frame_crc_next = frame_crc;
     frame_length_next = frame_length;
-    frame_fault_next = frame_fault || late_overflow;
+    frame_fault_next = frame_fault;
+    frame_overflow_next = frame_overflow || late_overflow;
     expected_next = expected;
     write_next = 1'b0;
     commit_next = 1'b0;
@@ -180,8 +191,9 @@
 
     if (decoded_data) begin
       if (in_frame) begin
-        if (write_room) begin
-          write_next = 1'b1;
+        if (length_room) begin
+          write_next = write_room;
+          frame_overflow_next = frame_overflow_next || !write_room;
           frame_crc_next = crc16_word(frame_crc, decoded_word);
           frame_length_next = frame_length + 1'b1;
         end else begin
@@ -208,13 +220,14 @@
       frame_crc_next = crc16_header(decoded_word[15:8], decoded_word[23:16]);
       frame_length_next = '0;
       frame_fault_next = 1'b0;
+      frame_overflow_next = 1'b0;
     end
 
     if (decoded_edf) begin
       in_frame_next = 1'b0;
       discarding_next = 1'b0;
       if (in_frame) begin
-        if (frame_good && (frame_sequence == expected)) begin
+        if (frame_good && !frame_overflow && (frame_sequence == expected)) begin
           commit_next = 1'b1;
           expected_next = expected + 8'd1;
           ack_request = 1'b1;
@@ -237,6 +250,7 @@
       in_frame <= 1'b0;
       discarding <= 1'b0;
       frame_fault <= 1'b0;
+      frame_overflow <= 1'b0;
       expected <= '0;
       nack_outstanding <= 1'b0;
       ack_pending <= 1'b0;
@@ -252,6 +266,7 @@
       in_frame <= 1'b0;
       discarding <= 1'b0;
       frame_fault <= 1'b0;
+      frame_overflow <= 1'b0;
       expected <= '0;
       nack_outstanding <= 1'b0;
       ack_pending <= 1'b0;
@@ -267,6 +282,7 @@
       in_frame <= in_frame_next;
       discarding <= discarding_next;
       frame_fault <= frame_fault_next;
+      frame_overflow <= frame_overflow_next;
       expected <= expected_next;
       buffer_write_valid <= write_next;
       buffer_write_vc <= frame_vc;
--- a/rtl/sibillini_core.sv
+++ b/rtl/sibillini_core.sv
@@ -201,6 +201,7 @@
       .tx_write          (tx_write),
       .tx_word           (tx_word),
       .tx_free           (tx_free),
+      .tx_reset_n        (port_core_fifo_reset_n[port]),
       .buffer_write_valid (buffer_write_valid),
       .buffer_write_vc   (buffer_write_vc),
       .buffer_write_word (buffer_write_word),
