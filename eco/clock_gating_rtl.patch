diff --git a/rtl/config_port.sv b/rtl/config_port.sv
index 938f08b..691abf1 100644
--- a/rtl/config_port.sv
+++ b/rtl/config_port.sv
@@ -6,6 +6,7 @@ module config_port
   input  logic clk,
   input  logic [2:0] reset_copy_n,
   input  logic reset_n,
+  input  logic scan_enable,
   input  logic spi_sclk,
   input  logic spi_cs_n,
   input  logic spi_mosi,
@@ -88,6 +89,7 @@ module config_port
   spi_slave u_spi (
     .clk           (clk),
     .reset_n       (reset_n),
+    .scan_enable   (scan_enable),
     .spi_sclk      (spi_sclk),
     .spi_cs_n      (spi_cs_n),
     .spi_mosi      (spi_mosi),
@@ -484,6 +486,7 @@ module config_port
   injection_queue u_injection_queue (
     .clk          (clk),
     .reset_n      (reset_n),
+    .scan_enable  (scan_enable),
     .push         (write_inj_data && inject_vc_valid),
     .push_vc      (VC_BITS'(inject_vc)),
     .push_word    ({inject_k, write_data}),
@@ -510,15 +513,16 @@ module config_port
   assign extract_remove = read_done && extract_pop_pending;
 
   extraction_queue u_extraction_queue (
-    .clk       (clk),
-    .reset_n   (reset_n),
-    .push      (extract_valid),
-    .push_vc   (extract_vc),
-    .push_word (extract_word),
-    .pop       (extract_remove),
-    .count     (extract_count),
-    .head_word (extract_head),
-    .head_vc   (extract_head_vc)
+    .clk         (clk),
+    .reset_n     (reset_n),
+    .scan_enable (scan_enable),
+    .push        (extract_valid),
+    .push_vc     (extract_vc),
+    .push_word   (extract_word),
+    .pop         (extract_remove),
+    .count       (extract_count),
+    .head_word   (extract_head),
+    .head_vc     (extract_head_vc)
   );
 
   // Read side effects wait for the 40th bit, so an aborted read changes nothing.
@@ -602,7 +606,17 @@ module config_port
     endcase
   end
 
-  always_ff @(posedge clk or negedge reset_n) begin
+  // open the read word on a request
+  logic read_clk;
+
+  clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_request),
+    .test_enable (scan_enable),
+    .gated_clk   (read_clk)
+  );
+
+  always_ff @(posedge read_clk or negedge reset_n) begin
     if (!reset_n) begin
       read_data <= 32'd0;
     end else if (read_request) begin
diff --git a/rtl/extraction_queue.sv b/rtl/extraction_queue.sv
index 9848a11..156ec50 100644
--- a/rtl/extraction_queue.sv
+++ b/rtl/extraction_queue.sv
@@ -5,6 +5,7 @@ module extraction_queue
 (
   input  logic               clk,
   input  logic               reset_n,
+  input  logic               scan_enable,
   input  logic               push,
   input  logic [VC_BITS-1:0] push_vc,
   input  word_t              push_word,
@@ -34,15 +35,29 @@ module extraction_queue
   word_t              storage_word [DEPTH];
   logic [VC_BITS-1:0] storage_vc [DEPTH];
 
-  always_ff @(posedge clk or negedge reset_n) begin
-    if (!reset_n) begin
-      for (int entry = 0; entry < DEPTH; entry++) begin
+  // Each entry's clock opens on a push at its address, full or not, to keep the pointer subtraction out of the
+  // gate's enable.
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
+    logic entry_selected;
+    logic entry_clk;
+
+    assign entry_selected = (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry));
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (push && entry_selected),
+      .test_enable (scan_enable),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk or negedge reset_n) begin
+      if (!reset_n) begin
         storage_word[entry] <= '0;
         storage_vc[entry] <= '0;
+      end else if (push && !full && entry_selected) begin
+        storage_word[entry] <= push_word;
+        storage_vc[entry] <= push_vc;
       end
-    end else if (push && !full) begin
-      storage_word[write_pointer[ADDRESS_BITS-1:0]] <= push_word;
-      storage_vc[write_pointer[ADDRESS_BITS-1:0]] <= push_vc;
     end
   end
 
diff --git a/rtl/frame_layer.sv b/rtl/frame_layer.sv
index 55ab0b0..9d7557f 100644
--- a/rtl/frame_layer.sv
+++ b/rtl/frame_layer.sv
@@ -6,6 +6,7 @@ module frame_layer
   input  logic clk,
   input  logic [2:0] reset_copy_n,
   input  logic reset_n,
+  input  logic scan_enable,
   input  logic link_active,
   output logic link_restart,
   input  logic rx_word_valid,
@@ -85,6 +86,7 @@ module frame_layer
   frame_receiver u_receiver (
     .clk                (clk),
     .reset_n            (reset_n),
+    .scan_enable        (scan_enable),
     .link_up            (link_up),
     .rx_word_valid      (rx_word_valid),
     .rx_word            (rx_word),
@@ -119,6 +121,7 @@ module frame_layer
   frame_transmitter u_transmitter (
     .clk                 (clk),
     .reset_n             (reset_n),
+    .scan_enable         (scan_enable),
     .link_up             (link_up),
     .tx_write            (tx_write),
     .tx_word             (tx_word),
diff --git a/rtl/frame_receiver.sv b/rtl/frame_receiver.sv
index 780657a..097ad12 100644
--- a/rtl/frame_receiver.sv
+++ b/rtl/frame_receiver.sv
@@ -5,6 +5,7 @@ module frame_receiver
 (
   input  logic                       clk,
   input  logic                       reset_n,
+  input  logic                       scan_enable,
   input  logic                       link_up,
   input  logic                       rx_word_valid,
   input  word_t                      rx_word,
@@ -84,7 +85,6 @@ module frame_receiver
       decoded_nack <= 1'b0;
       decoded_fct <= 1'b0;
       decoded_bad <= 1'b0;
-      decoded_word <= '0;
     end else begin
       decoded_data <= accepted && !control_code;
       decoded_sdf <= control_usable && (byte0 == SYM_SDF);
@@ -93,6 +93,23 @@ module frame_receiver
       decoded_nack <= control_usable && (byte0 == SYM_NACK);
       decoded_fct <= control_usable && (byte0 == SYM_FCT);
       decoded_bad <= accepted && control_code && !(control_good && (vc_in_range || !needs_vc));
+    end
+  end
+
+  // keep the last received word
+  logic decoded_clk;
+
+  clock_gate u_decoded_gate (
+    .clk         (clk),
+    .enable      (rx_word_valid),
+    .test_enable (scan_enable),
+    .gated_clk   (decoded_clk)
+  );
+
+  always_ff @(posedge decoded_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      decoded_word <= '0;
+    end else if (rx_word_valid) begin
       decoded_word <= rx_word;
     end
   end
@@ -219,10 +236,6 @@ module frame_receiver
     if (!reset_n) begin
       in_frame <= 1'b0;
       discarding <= 1'b0;
-      frame_vc <= '0;
-      frame_sequence <= '0;
-      frame_crc <= '0;
-      frame_length <= '0;
       frame_fault <= 1'b0;
       expected <= '0;
       nack_outstanding <= 1'b0;
@@ -230,7 +243,6 @@ module frame_receiver
       nack_pending <= 1'b0;
       buffer_write_valid <= 1'b0;
       buffer_write_vc <= '0;
-      buffer_write_word <= '0;
       buffer_commit <= 1'b0;
       buffer_abort <= 1'b0;
       buffer_frame_vc <= '0;
@@ -239,10 +251,6 @@ module frame_receiver
     end else if (!link_up) begin
       in_frame <= 1'b0;
       discarding <= 1'b0;
-      frame_vc <= '0;
-      frame_sequence <= '0;
-      frame_crc <= '0;
-      frame_length <= '0;
       frame_fault <= 1'b0;
       expected <= '0;
       nack_outstanding <= 1'b0;
@@ -250,7 +258,6 @@ module frame_receiver
       nack_pending <= 1'b0;
       buffer_write_valid <= 1'b0;
       buffer_write_vc <= '0;
-      buffer_write_word <= '0;
       buffer_commit <= 1'b0;
       buffer_abort <= 1'b0;
       buffer_frame_vc <= '0;
@@ -259,15 +266,10 @@ module frame_receiver
     end else begin
       in_frame <= in_frame_next;
       discarding <= discarding_next;
-      frame_vc <= frame_vc_next;
-      frame_sequence <= frame_sequence_next;
-      frame_crc <= frame_crc_next;
-      frame_length <= frame_length_next;
       frame_fault <= frame_fault_next;
       expected <= expected_next;
       buffer_write_valid <= write_next;
       buffer_write_vc <= frame_vc;
-      buffer_write_word <= decoded_word;
       buffer_commit <= commit_next;
       buffer_abort <= abort_next;
       buffer_frame_vc <= frame_vc;
@@ -295,6 +297,61 @@ module frame_receiver
 
   assign expected_sequence = expected;
 
+  // frame header, CRC and length
+  logic frame_enable;
+  logic frame_clk;
+
+  assign frame_enable = !link_up || decoded_data || decoded_sdf;
+
+  clock_gate u_frame_gate (
+    .clk         (clk),
+    .enable      (frame_enable),
+    .test_enable (scan_enable),
+    .gated_clk   (frame_clk)
+  );
+
+  always_ff @(posedge frame_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      frame_vc <= '0;
+      frame_sequence <= '0;
+      frame_crc <= '0;
+      frame_length <= '0;
+    end else if (!link_up) begin
+      frame_vc <= '0;
+      frame_sequence <= '0;
+      frame_crc <= '0;
+      frame_length <= '0;
+    end else begin
+      frame_vc <= frame_vc_next;
+      frame_sequence <= frame_sequence_next;
+      frame_crc <= frame_crc_next;
+      frame_length <= frame_length_next;
+    end
+  end
+
+  // data word to the receive buffer
+  logic buffer_word_enable;
+  logic buffer_word_clk;
+
+  assign buffer_word_enable = !link_up || decoded_data;
+
+  clock_gate u_buffer_word_gate (
+    .clk         (clk),
+    .enable      (buffer_word_enable),
+    .test_enable (scan_enable),
+    .gated_clk   (buffer_word_clk)
+  );
+
+  always_ff @(posedge buffer_word_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      buffer_write_word <= '0;
+    end else if (!link_up) begin
+      buffer_write_word <= '0;
+    end else if (decoded_data) begin
+      buffer_write_word <= decoded_word;
+    end
+  end
+
   // receive credit in units of 16 freed words
   logic [VC_COUNT-1:0][3:0] freed_count;
 
diff --git a/rtl/frame_transmitter.sv b/rtl/frame_transmitter.sv
index bd3faf2..7dc09e0 100644
--- a/rtl/frame_transmitter.sv
+++ b/rtl/frame_transmitter.sv
@@ -5,6 +5,7 @@ module frame_transmitter
 (
   input  logic                     clk,
   input  logic                     reset_n,
+  input  logic                     scan_enable,
   input  logic                     link_up,
   output logic                     tx_write,
   output word_t                    tx_word,
@@ -389,7 +390,6 @@ module frame_transmitter
       frame_skip <= 1'b0;
       frame_vc <= '0;
       frame_sequence <= '0;
-      frame_crc <= '0;
       frame_words <= '0;
       frame_start <= '0;
       frame_read_pointer <= '0;
@@ -404,7 +404,6 @@ module frame_transmitter
       read_pipe <= '0;
       read_offset <= '0;
       hold_valid <= 1'b0;
-      hold_word <= '0;
       start_pointer <= '0;
     end else if (!link_up) begin
       frame_active <= 1'b0;
@@ -415,7 +414,6 @@ module frame_transmitter
       frame_skip <= 1'b0;
       frame_vc <= '0;
       frame_sequence <= '0;
-      frame_crc <= '0;
       frame_words <= '0;
       frame_start <= '0;
       frame_read_pointer <= '0;
@@ -430,7 +428,6 @@ module frame_transmitter
       read_pipe <= '0;
       read_offset <= '0;
       hold_valid <= 1'b0;
-      hold_word <= '0;
       start_pointer <= '0;
     end else begin
       read_pipe <= {read_pipe[READ_LATENCY-1:0], read_issue};
@@ -445,7 +442,6 @@ module frame_transmitter
 
       if (word_accept) begin
         hold_valid <= 1'b1;
-        hold_word <= retry_data_error ? EEP_WORD : retry_data;
       end else if (hold_take) begin
         hold_valid <= 1'b0;
       end
@@ -477,9 +473,6 @@ module frame_transmitter
       // frame words written
       if (select_first || select_sdf) begin
         frame_sdf_sent <= 1'b1;
-        frame_crc <= crc16_header(8'(frame_vc), frame_sequence);
-      end else if (select_data) begin
-        frame_crc <= crc16_word(frame_crc, hold_word);
       end
 
       if (select_first) begin
@@ -544,6 +537,56 @@ module frame_transmitter
     end
   end
 
+  // word returned from the retry buffer
+  logic hold_enable;
+  logic hold_clk;
+
+  assign hold_enable = !link_up || read_pipe[READ_LATENCY];
+
+  clock_gate u_hold_gate (
+    .clk         (clk),
+    .enable      (hold_enable),
+    .test_enable (scan_enable),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      hold_word <= '0;
+    end else if (!link_up) begin
+      hold_word <= '0;
+    end else if (word_accept) begin
+      hold_word <= retry_data_error ? EEP_WORD : retry_data;
+    end
+  end
+
+  // frame CRC over the SDF fields and the words written
+  logic crc_enable;
+  logic crc_clk;
+
+  assign crc_enable = !link_up
+                   || (frame_active && !frame_sdf_sent && room_first)
+                   || (data_ready && room_normal);
+
+  clock_gate u_crc_gate (
+    .clk         (clk),
+    .enable      (crc_enable),
+    .test_enable (scan_enable),
+    .gated_clk   (crc_clk)
+  );
+
+  always_ff @(posedge crc_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      frame_crc <= '0;
+    end else if (!link_up) begin
+      frame_crc <= '0;
+    end else if (select_first || select_sdf) begin
+      frame_crc <= crc16_header(8'(frame_vc), frame_sequence);
+    end else if (select_data) begin
+      frame_crc <= crc16_word(frame_crc, hold_word);
+    end
+  end
+
   // per-VC queue pointers, counts and credit
   logic [VC_COUNT-1:0] fct_taken;
 
@@ -751,10 +794,13 @@ module frame_transmitter
   end
 
   // transmit word and events
+  logic write_next;
+
+  assign write_next = select_first || select_nack || select_ack || select_fct || select_sdf || select_data || select_edf || select_repeat;
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       tx_write <= 1'b0;
-      tx_word <= '0;
       replay_first_write <= 1'b0;
       retry_read_valid <= 1'b0;
       retry_read_address <= '0;
@@ -764,8 +810,7 @@ module frame_transmitter
       ignored_event <= 1'b0;
       eep_event <= 1'b0;
     end else begin
-      tx_write <= select_first || select_nack || select_ack || select_fct || select_sdf || select_data || select_edf || select_repeat;
-      tx_word <= word_next;
+      tx_write <= write_next;
       replay_first_write <= select_first;
       retry_read_valid <= read_issue;
       retry_read_address <= region_address(frame_vc, frame_read_pointer);
@@ -777,6 +822,31 @@ module frame_transmitter
     end
   end
 
+  // The word gate opens when a word of any kind has room in the transmit FIFO. Its enable leaves out
+  // link_up and the priority between the words, which are the slow part of write_next.
+  logic word_enable;
+  logic word_clk;
+
+  assign word_enable = (room_control && (nack_pending || ack_pending || (credit_changed != '0)))
+                    || (room_first && replay_first && frame_active && frame_replay && !frame_sdf_sent)
+                    || (room_normal && (sdf_ready || data_ready || edf_ready))
+                    || ((repeat_timer == REPEAT_BITS'(REPEAT_INTERVAL)) && fifo_empty);
+
+  clock_gate u_word_gate (
+    .clk         (clk),
+    .enable      (word_enable),
+    .test_enable (scan_enable),
+    .gated_clk   (word_clk)
+  );
+
+  always_ff @(posedge word_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      tx_word <= '0;
+    end else if (write_next) begin
+      tx_word <= word_next;
+    end
+  end
+
   // Hold the read check off until a reset has reached the transmitter, as in the frame layer: a reset
   // that is low from time zero gives the simulator no edge before the first clock.
   logic reset_applied = 1'b0;
diff --git a/rtl/injection_queue.sv b/rtl/injection_queue.sv
index 2c4f314..5ef8a39 100644
--- a/rtl/injection_queue.sv
+++ b/rtl/injection_queue.sv
@@ -5,6 +5,7 @@ module injection_queue
 (
   input  logic                clk,
   input  logic                reset_n,
+  input  logic                scan_enable,
   input  logic                push,
   input  logic [VC_BITS-1:0]  push_vc,
   input  word_t               push_word,
@@ -41,15 +42,29 @@ module injection_queue
 
   assign write_enable = push && !full;
 
-  always_ff @(posedge clk or negedge reset_n) begin
-    if (!reset_n) begin
-      for (int entry = 0; entry < DEPTH; entry++) begin
+  // Each entry's clock opens on a push at its address, full or not, to keep the pointer subtraction out of the
+  // gate's enable.
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
+    logic entry_selected;
+    logic entry_clk;
+
+    assign entry_selected = (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry));
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (push && entry_selected),
+      .test_enable (scan_enable),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk or negedge reset_n) begin
+      if (!reset_n) begin
         storage_word[entry] <= '0;
         storage_vc[entry] <= '0;
+      end else if (write_enable && entry_selected) begin
+        storage_word[entry] <= push_word;
+        storage_vc[entry] <= push_vc;
       end
-    end else if (write_enable) begin
-      storage_word[write_pointer[ADDRESS_BITS-1:0]] <= push_word;
-      storage_vc[write_pointer[ADDRESS_BITS-1:0]] <= push_vc;
     end
   end
 
@@ -89,8 +104,6 @@ module injection_queue
       stage_valid <= '0;
       stage_address <= '0;
       data_valid <= 1'b0;
-      data <= '0;
-      data_vc <= '0;
     end else begin
       if (write_enable) begin
         write_pointer <= write_pointer + 1'b1;
@@ -102,11 +115,29 @@ module injection_queue
       stage_address <= {stage_address[READ_STAGES-2:0], request_pointer[ADDRESS_BITS-1:0]};
       data_valid <= stage_valid[READ_STAGES-1];
       if (stage_valid[READ_STAGES-1]) begin
-        data <= storage_word[stage_address[READ_STAGES-1]];
-        data_vc <= storage_vc[stage_address[READ_STAGES-1]];
         free_pointer <= free_pointer + 1'b1;
       end
     end
   end
 
+  // read the output word behind the last stage
+  logic data_clk;
+
+  clock_gate u_data_gate (
+    .clk         (clk),
+    .enable      (stage_valid[READ_STAGES-1]),
+    .test_enable (scan_enable),
+    .gated_clk   (data_clk)
+  );
+
+  always_ff @(posedge data_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      data <= '0;
+      data_vc <= '0;
+    end else if (stage_valid[READ_STAGES-1]) begin
+      data <= storage_word[stage_address[READ_STAGES-1]];
+      data_vc <= storage_vc[stage_address[READ_STAGES-1]];
+    end
+  end
+
 endmodule
diff --git a/rtl/lane_if.sv b/rtl/lane_if.sv
index 821e8b0..4a93b87 100644
--- a/rtl/lane_if.sv
+++ b/rtl/lane_if.sv
@@ -127,12 +127,26 @@ module lane_if
   always_ff @(posedge core_clk or negedge core_fifo_reset_n) begin
     if (!core_fifo_reset_n) begin
       rx_word_valid <= 1'b0;
-      rx_word <= '0;
     end else begin
       rx_word_valid <= !rx_fifo_empty;
-      if (!rx_fifo_empty) begin
-        rx_word <= rx_fifo_head;
-      end
+    end
+  end
+
+  // gate the word register
+  logic rx_word_clk;
+
+  clock_gate u_rx_word_gate (
+    .clk         (core_clk),
+    .enable      (!rx_fifo_empty),
+    .test_enable (scan_enable),
+    .gated_clk   (rx_word_clk)
+  );
+
+  always_ff @(posedge rx_word_clk or negedge core_fifo_reset_n) begin
+    if (!core_fifo_reset_n) begin
+      rx_word <= '0;
+    end else if (!rx_fifo_empty) begin
+      rx_word <= rx_fifo_head;
     end
   end
 
diff --git a/rtl/retry_buffer.sv b/rtl/retry_buffer.sv
index 0d6b8c1..108cd5f 100644
--- a/rtl/retry_buffer.sv
+++ b/rtl/retry_buffer.sv
@@ -5,6 +5,7 @@ module retry_buffer
 (
   input  logic               clk,
   input  logic               reset_n,
+  input  logic               scan_enable,
   input  logic               flush,
   input  logic               crossbar_valid,
   input  logic [VC_BITS-1:0] crossbar_vc,
@@ -78,10 +79,33 @@ module retry_buffer
     end
   end
 
+  // store with one gated clock per entry
+  for (genvar index = 0; index < WRITE_FIFO_DEPTH; index++) begin : g_entry
+    logic entry_load;
+    logic entry_clk;
+
+    assign entry_load = push && (fifo_tail == FIFO_INDEX_BITS'(index));
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (entry_load),
+      .test_enable (scan_enable),
+      .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk or negedge reset_n) begin
+      if (!reset_n) begin
+        fifo_word[index] <= '0;
+        fifo_vc[index] <= '0;
+      end else if (entry_load) begin
+        fifo_word[index] <= crossbar_word;
+        fifo_vc[index] <= crossbar_vc;
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      fifo_word <= '0;
-      fifo_vc <= '0;
       fifo_head <= '0;
       fifo_tail <= '0;
       fifo_count <= '0;
@@ -90,12 +114,6 @@ module retry_buffer
       fifo_tail <= '0;
       fifo_count <= '0;
     end else begin
-      for (int index = 0; index < WRITE_FIFO_DEPTH; index++) begin
-        if (push && (fifo_tail == FIFO_INDEX_BITS'(index))) begin
-          fifo_word[index] <= crossbar_word;
-          fifo_vc[index] <= crossbar_vc;
-        end
-      end
       if (push) begin
         fifo_tail <= (fifo_tail == FIFO_INDEX_BITS'(WRITE_FIFO_DEPTH - 1)) ? '0 : fifo_tail + 1'b1;
       end
@@ -175,13 +193,13 @@ module retry_buffer
   logic [8:0]  sram_address;
   logic [63:0] sram_write_data;
   logic [63:0] sram_read_data;
+  logic        write_data_clk;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       sram_enable <= 1'b0;
       sram_write <= 1'b0;
       sram_address <= '0;
-      sram_write_data <= '0;
     end else begin
       sram_enable <= read_valid || pop;
       sram_write <= pop;
@@ -189,11 +207,25 @@ module retry_buffer
         sram_address <= read_address;
       end else if (pop) begin
         sram_address <= tail[head_vc];
-        sram_write_data <= {18'b0, {3{holds_end(head_word)}}, write_check ^ (inject_write ? inject_pattern : 7'b0), head_word};
       end
     end
   end
 
+  clock_gate u_write_data_gate (
+    .clk         (clk),
+    .enable      (pop),
+    .test_enable (scan_enable),
+    .gated_clk   (write_data_clk)
+  );
+
+  always_ff @(posedge write_data_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      sram_write_data <= '0;
+    end else if (pop) begin
+      sram_write_data <= {18'b0, {3{holds_end(head_word)}}, write_check ^ (inject_write ? inject_pattern : 7'b0), head_word};
+    end
+  end
+
   sram_retry_buffer u_sram (
     .clk        (clk),
     .enable     (sram_enable),
@@ -208,20 +240,32 @@ module retry_buffer
   logic        macro_read_valid;
   logic        word_valid;
   logic [45:0] word;
+  logic        word_clk;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       pin_read_valid <= 1'b0;
       macro_read_valid <= 1'b0;
       word_valid <= 1'b0;
-      word <= '0;
     end else begin
       pin_read_valid <= read_valid;
       macro_read_valid <= pin_read_valid;
       word_valid <= macro_read_valid;
-      if (macro_read_valid) begin
-        word <= sram_read_data[45:0];
-      end
+    end
+  end
+
+  clock_gate u_word_gate (
+    .clk         (clk),
+    .enable      (macro_read_valid),
+    .test_enable (scan_enable),
+    .gated_clk   (word_clk)
+  );
+
+  always_ff @(posedge word_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      word <= '0;
+    end else if (macro_read_valid) begin
+      word <= sram_read_data[45:0];
     end
   end
 
@@ -240,25 +284,38 @@ module retry_buffer
     .uncorrectable  (word_uncorrectable)
   );
 
+  logic data_clk;
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       data_valid <= 1'b0;
-      data <= '0;
-      data_error <= 1'b0;
-      data_end <= 1'b0;
       corrected <= 1'b0;
       uncorrectable <= 1'b0;
     end else begin
       data_valid <= word_valid;
       corrected <= word_valid && word_corrected;
       uncorrectable <= word_valid && word_uncorrectable;
-      if (word_valid) begin
-        data <= corrected_word;
-        data_error <= word_uncorrectable;
+    end
+  end
 
-        // the end flag is kept three times outside the code, so it survives an uncorrectable word
-        data_end <= (word[43] & word[44]) | (word[43] & word[45]) | (word[44] & word[45]);
-      end
+  clock_gate u_data_gate (
+    .clk         (clk),
+    .enable      (word_valid),
+    .test_enable (scan_enable),
+    .gated_clk   (data_clk)
+  );
+
+  always_ff @(posedge data_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      data <= '0;
+      data_error <= 1'b0;
+      data_end <= 1'b0;
+    end else if (word_valid) begin
+      data <= corrected_word;
+      data_error <= word_uncorrectable;
+
+      // the end flag is kept three times outside the code, so it survives an uncorrectable word
+      data_end <= (word[43] & word[44]) | (word[43] & word[45]) | (word[44] & word[45]);
     end
   end
 
diff --git a/rtl/router.sv b/rtl/router.sv
index 0bed290..ccdd037 100644
--- a/rtl/router.sv
+++ b/rtl/router.sv
@@ -5,6 +5,7 @@ module router
 (
   input  logic                      clk,
   input  logic                      reset_n,
+  input  logic                      scan_enable,
   input  logic [3:0]                port_up,
   input  logic [3:0][VC_COUNT-1:0]  input_available,
   output logic [3:0]                input_read_valid,
@@ -44,6 +45,7 @@ module router
   logic [3:0]                      refund_valid;
   logic [3:0][1:0]                 refund_port;
   logic [3:0][VC_BITS-1:0]         refund_vc;
+  logic [3:0]                      word_possible;
   logic [3:0]                      word_valid;
   logic [3:0][1:0]                 word_port;
   logic [3:0][VC_BITS-1:0]         word_vc;
@@ -61,6 +63,7 @@ module router
     router_input u_input (
       .clk            (clk),
       .reset_n        (reset_n),
+      .scan_enable    (scan_enable),
       .input_up       (port_up[source]),
       .port_up        (port_up),
       .available      (input_available[source]),
@@ -85,6 +88,7 @@ module router
       .refund_valid   (refund_valid[source]),
       .refund_port    (refund_port[source]),
       .refund_vc      (refund_vc[source]),
+      .word_possible  (word_possible[source]),
       .word_valid     (word_valid[source]),
       .word_port      (word_port[source]),
       .word_vc        (word_vc[source]),
@@ -124,6 +128,7 @@ module router
     logic [3:0] requesting;
     logic [3:0] refused_here;
     logic [3:0] refund_here;
+    logic [3:0] possible_here;
     logic [3:0] word_here;
 
     always_comb begin
@@ -131,6 +136,7 @@ module router
         requesting[source] = port_request[source][sink];
         refused_here[source] = refused_valid[source] && (refused_port[source] == 2'(sink));
         refund_here[source] = refund_valid[source] && (refund_port[source] == 2'(sink));
+        possible_here[source] = word_possible[source] && (word_port[source] == 2'(sink));
         word_here[source] = word_valid[source] && (word_port[source] == 2'(sink));
       end
     end
@@ -141,6 +147,7 @@ module router
     ) u_output (
       .clk           (clk),
       .reset_n       (reset_n),
+      .scan_enable   (scan_enable),
       .port_up       (port_up[sink]),
       .request       (requesting),
       .request_vc    (request_vc),
@@ -157,6 +164,7 @@ module router
       .route_request (output_route_request[sink]),
       .owning        (output_owning[sink]),
       .route_grant   (output_route_grant[sink]),
+      .word_possible (possible_here),
       .word_valid    (word_here),
       .word_vc       (word_vc),
       .word          (word),
diff --git a/rtl/router_input.sv b/rtl/router_input.sv
index da76ade..a1efad6 100644
--- a/rtl/router_input.sv
+++ b/rtl/router_input.sv
@@ -5,6 +5,7 @@ module router_input
 (
   input  logic                          clk,
   input  logic                          reset_n,
+  input  logic                          scan_enable,
   input  logic                          input_up,
   input  logic [3:0]                    port_up,
   input  logic [VC_COUNT-1:0]           available,
@@ -29,6 +30,7 @@ module router_input
   output logic                          refund_valid,
   output logic [1:0]                    refund_port,
   output logic [VC_BITS-1:0]            refund_vc,
+  output logic                          word_possible,
   output logic                          word_valid,
   output logic [1:0]                    word_port,
   output logic [VC_BITS-1:0]            word_vc,
@@ -335,6 +337,7 @@ module router_input
   end
 
   // crossbar word and credit refunds
+  assign word_possible = current.valid && !current.dead;
   assign word_valid = produce;
   assign word_port = current.port;
   assign word_vc = current.vc;
@@ -499,28 +502,79 @@ module router_input
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      stage <= '0;
+      stage[0] <= '0;
+      for (int index = 1; index < STAGES; index++) begin
+        stage[index].valid <= 1'b0;
+      end
     end else begin
       stage[0] <= issued;
-      for (int index = 1; index < STAGES; index++) begin
-        stage[index] <= stage[index - 1];
-        stage[index].dead <= stage[index - 1].dead || (!input_up && (stage[index - 1].kind != OP_EEP));
+      for (int index = 2; index < STAGES; index++) begin
+        stage[index].valid <= stage[index - 1].valid;
       end
       stage[1].valid <= stage[0].valid && accepted;
     end
   end
 
+  // Later stages take an operation's fields only behind its valid bit. The
+  // fields of an empty stage are read by nothing, so they may hold.
+  logic [STAGES-1:1] stage_clk;
+
+  for (genvar index = 1; index < STAGES; index++) begin : g_stage
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (stage[index - 1].valid),
+      .test_enable (scan_enable),
+      .gated_clk   (stage_clk[index])
+    );
+
+    always_ff @(posedge stage_clk[index] or negedge reset_n) begin
+      if (!reset_n) begin
+        stage[index].dead <= 1'b0;
+        stage[index].kind <= OP_HEADER;
+        stage[index].read <= 1'b0;
+        stage[index].spill <= 1'b0;
+        stage[index].last <= 1'b0;
+        stage[index].granted <= 1'b0;
+        stage[index].vc <= '0;
+        stage[index].port <= '0;
+      end else if (stage[index - 1].valid) begin
+        stage[index].dead <= stage[index - 1].dead || (!input_up && (stage[index - 1].kind != OP_EEP));
+        stage[index].kind <= stage[index - 1].kind;
+        stage[index].read <= stage[index - 1].read;
+        stage[index].spill <= stage[index - 1].spill;
+        stage[index].last <= stage[index - 1].last;
+        stage[index].granted <= stage[index - 1].granted;
+        stage[index].vc <= stage[index - 1].vc;
+        stage[index].port <= stage[index - 1].port;
+      end
+    end
+  end
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       in_valid <= 1'b0;
-      in_word <= '0;
-      in_error <= 1'b0;
     end else begin
       in_valid <= data_valid;
-      if (data_valid) begin
-        in_word <= data;
-        in_error <= data_error;
-      end
+    end
+  end
+
+  // load the read word
+  logic in_clk;
+
+  clock_gate u_in_gate (
+    .clk         (clk),
+    .enable      (data_valid),
+    .test_enable (scan_enable),
+    .gated_clk   (in_clk)
+  );
+
+  always_ff @(posedge in_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      in_word <= '0;
+      in_error <= 1'b0;
+    end else if (data_valid) begin
+      in_word <= data;
+      in_error <= data_error;
     end
   end
 
@@ -651,19 +705,39 @@ module router_input
       state <= {VC_COUNT{VC_HEADER}};
       target <= '0;
       delete <= '0;
-      held <= '0;
-      held_last <= '0;
     end else begin
       state <= state_next;
       target <= target_next;
       delete <= delete_next;
-      if (do_capture || (do_forward && !error_in)) begin
-        held[current.vc] <= word_in;
-        held_last[current.vc] <= end_in;
-      end
-      if (capture_any) begin
-        held[spill_owner] <= spill_word[pop_slot];
-        held_last[spill_owner] <= spill_end[pop_slot];
+    end
+  end
+
+  // A held word loads on a condition from the VC state paths, so its gate
+  // opens on a wider one read from registers: a live operation of the VC at
+  // the crossbar stage, or a spill queue that the VC owns.
+  logic                held_load;
+  logic [VC_COUNT-1:0] held_clk;
+
+  assign held_load = do_capture || (do_forward && !error_in);
+
+  for (genvar vc = 0; vc < VC_COUNT; vc++) begin : g_held
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      ((current.valid && !current.dead && (current.vc == VC_BITS'(vc)) && (current.spill || in_valid)) || spill_has[vc]),
+      .test_enable (scan_enable),
+      .gated_clk   (held_clk[vc])
+    );
+
+    always_ff @(posedge held_clk[vc] or negedge reset_n) begin
+      if (!reset_n) begin
+        held[vc] <= '0;
+        held_last[vc] <= 1'b0;
+      end else if (capture_any && (spill_owner == VC_BITS'(vc))) begin
+        held[vc] <= spill_word[pop_slot];
+        held_last[vc] <= spill_end[pop_slot];
+      end else if (held_load && (current.vc == VC_BITS'(vc))) begin
+        held[vc] <= word_in;
+        held_last[vc] <= end_in;
       end
     end
   end
@@ -685,9 +759,6 @@ module router_input
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
-      spill_word <= '0;
-      spill_error <= '0;
-      spill_end <= '0;
       push_index <= '0;
       pop_index <= '0;
       issue_index <= '0;
@@ -702,9 +773,6 @@ module router_input
       unissued_count <= '0;
     end else begin
       if (do_push) begin
-        spill_word[push_slot] <= in_word;
-        spill_error[push_slot] <= in_error;
-        spill_end[push_slot] <= end_in;
         push_index <= index_increment(push_index);
         spill_owner <= current.vc;
       end
@@ -719,6 +787,31 @@ module router_input
     end
   end
 
+  // Each spill entry has its own gate, opened by a returned read word while
+  // the push index points at the entry. A push always takes a returned word.
+  logic [SPILL_DEPTH-1:0] spill_clk;
+
+  for (genvar entry = 0; entry < SPILL_DEPTH; entry++) begin : g_spill
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (in_valid && (push_slot == INDEX_BITS'(entry))),
+      .test_enable (scan_enable),
+      .gated_clk   (spill_clk[entry])
+    );
+
+    always_ff @(posedge spill_clk[entry] or negedge reset_n) begin
+      if (!reset_n) begin
+        spill_word[entry] <= '0;
+        spill_error[entry] <= 1'b0;
+        spill_end[entry] <= 1'b0;
+      end else if (input_up && do_push && (push_slot == INDEX_BITS'(entry))) begin
+        spill_word[entry] <= in_word;
+        spill_error[entry] <= in_error;
+        spill_end[entry] <= end_in;
+      end
+    end
+  end
+
   spill_room : assert property (@(posedge clk) disable iff (!reset_n)
     do_push |-> (spill_count < SPILL_BITS'(SPILL_DEPTH)));
 
diff --git a/rtl/router_output.sv b/rtl/router_output.sv
index bf9d06a..db7c582 100644
--- a/rtl/router_output.sv
+++ b/rtl/router_output.sv
@@ -8,6 +8,7 @@ module router_output
 ) (
   input  logic                      clk,
   input  logic                      reset_n,
+  input  logic                      scan_enable,
   input  logic                      port_up,
   input  logic [3:0]                request,
   input  logic [3:0][VC_BITS-1:0]   request_vc,
@@ -24,6 +25,7 @@ module router_output
   input  logic [3:0][VC_COUNT-1:0]  route_request,
   input  logic [3:0][VC_COUNT-1:0]  owning,
   output logic [3:0][VC_COUNT-1:0]  route_grant,
+  input  logic [3:0]                word_possible,
   input  logic [3:0]                word_valid,
   input  logic [3:0][VC_BITS-1:0]   word_vc,
   input  word_t [3:0]               word,
@@ -193,14 +195,29 @@ module router_output
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       output_valid <= 1'b0;
-      output_vc <= '0;
-      output_word <= '0;
     end else begin
       output_valid <= selected_valid && port_up;
-      if (selected_valid) begin
-        output_vc <= selected_vc;
-        output_word <= selected_word;
-      end
+    end
+  end
+
+  // A word comes only from an input whose crossbar stage holds a live
+  // operation for this output, so that registered condition opens the gate.
+  logic output_clk;
+
+  clock_gate u_output_gate (
+    .clk         (clk),
+    .enable      (word_possible != '0),
+    .test_enable (scan_enable),
+    .gated_clk   (output_clk)
+  );
+
+  always_ff @(posedge output_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      output_vc <= '0;
+      output_word <= '0;
+    end else if (selected_valid) begin
+      output_vc <= selected_vc;
+      output_word <= selected_word;
     end
   end
 
diff --git a/rtl/rx_buffer.sv b/rtl/rx_buffer.sv
index dc25023..c9c8732 100644
--- a/rtl/rx_buffer.sv
+++ b/rtl/rx_buffer.sv
@@ -5,6 +5,7 @@ module rx_buffer
 (
   input  logic                clk,
   input  logic                reset_n,
+  input  logic                scan_enable,
   input  logic                write_valid,
   input  logic [VC_BITS-1:0]  write_vc,
   input  word_t               write_word,
@@ -223,25 +224,39 @@ module rx_buffer
   logic [7:0]  sram_address;
   logic [47:0] sram_write_data;
   logic [47:0] sram_read_data;
+  logic        write_data_clk;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       sram_enable <= 1'b0;
       sram_write <= 1'b0;
       sram_address <= '0;
-      sram_write_data <= '0;
     end else begin
       sram_enable <= write_accept || read_accept;
       sram_write <= write_accept;
       if (write_accept) begin
         sram_address <= write_address;
-        sram_write_data <= {2'b0, {3{holds_end(write_word)}}, write_check ^ (inject_write ? inject_pattern : 7'b0), write_word};
       end else if (read_accept) begin
         sram_address <= read_address;
       end
     end
   end
 
+  clock_gate u_write_data_gate (
+    .clk         (clk),
+    .enable      (write_valid),
+    .test_enable (scan_enable),
+    .gated_clk   (write_data_clk)
+  );
+
+  always_ff @(posedge write_data_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      sram_write_data <= '0;
+    end else if (write_accept) begin
+      sram_write_data <= {2'b0, {3{holds_end(write_word)}}, write_check ^ (inject_write ? inject_pattern : 7'b0), write_word};
+    end
+  end
+
   sram_rx_buffer u_sram (
     .clk        (clk),
     .enable     (sram_enable),
@@ -259,6 +274,7 @@ module rx_buffer
   logic               word_valid;
   logic [VC_BITS-1:0] word_vc;
   logic [45:0]        word;
+  logic               word_clk;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -267,8 +283,6 @@ module rx_buffer
       macro_read_valid <= 1'b0;
       macro_read_vc <= '0;
       word_valid <= 1'b0;
-      word_vc <= '0;
-      word <= '0;
     end else begin
       pin_read_valid <= read_accept;
       if (read_accept) begin
@@ -277,10 +291,23 @@ module rx_buffer
       macro_read_valid <= pin_read_valid && !flush;
       macro_read_vc <= pin_read_vc;
       word_valid <= macro_read_valid && !flush;
-      if (macro_read_valid) begin
-        word_vc <= macro_read_vc;
-        word <= sram_read_data[45:0];
-      end
+    end
+  end
+
+  clock_gate u_word_gate (
+    .clk         (clk),
+    .enable      (macro_read_valid),
+    .test_enable (scan_enable),
+    .gated_clk   (word_clk)
+  );
+
+  always_ff @(posedge word_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      word_vc <= '0;
+      word <= '0;
+    end else if (macro_read_valid) begin
+      word_vc <= macro_read_vc;
+      word <= sram_read_data[45:0];
     end
   end
 
@@ -310,23 +337,36 @@ module rx_buffer
   assign word_end = (word[43] & word[44]) | (word[43] & word[45]) | (word[44] & word[45]);
   assign passed_word = !word_uncorrectable ? corrected_word : (word_end ? EEP_WORD : '0);
 
+  logic data_clk;
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       data_valid <= 1'b0;
-      data <= '0;
-      data_vc <= '0;
-      data_error <= 1'b0;
       corrected <= 1'b0;
       uncorrectable <= 1'b0;
     end else begin
       data_valid <= word_valid && !flush;
       corrected <= word_valid && !flush && word_corrected;
       uncorrectable <= word_valid && !flush && word_uncorrectable;
-      if (word_valid) begin
-        data <= passed_word;
-        data_vc <= word_vc;
-        data_error <= word_uncorrectable;
-      end
+    end
+  end
+
+  clock_gate u_data_gate (
+    .clk         (clk),
+    .enable      (word_valid),
+    .test_enable (scan_enable),
+    .gated_clk   (data_clk)
+  );
+
+  always_ff @(posedge data_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      data <= '0;
+      data_vc <= '0;
+      data_error <= 1'b0;
+    end else if (word_valid) begin
+      data <= passed_word;
+      data_vc <= word_vc;
+      data_error <= word_uncorrectable;
     end
   end
 
diff --git a/rtl/sibillini_core.sv b/rtl/sibillini_core.sv
index bd69670..46a90c4 100644
--- a/rtl/sibillini_core.sv
+++ b/rtl/sibillini_core.sv
@@ -193,6 +193,7 @@ module sibillini_core
       .clk               (core_clk),
       .reset_copy_n      (port_core_reset_copy_n[port]),
       .reset_n           (port_core_reset_n[port]),
+      .scan_enable       (scan_enable),
       .link_active       (lane_active),
       .link_restart      (link_restart),
       .rx_word_valid     (rx_word_valid),
@@ -231,6 +232,7 @@ module sibillini_core
     rx_buffer u_rx_buffer (
       .clk               (core_clk),
       .reset_n           (port_core_reset_n[port]),
+      .scan_enable       (scan_enable),
       .write_valid       (buffer_write_valid),
       .write_vc          (buffer_write_vc),
       .write_word        (buffer_write_word),
@@ -259,6 +261,7 @@ module sibillini_core
     retry_buffer u_retry_buffer (
       .clk               (core_clk),
       .reset_n           (port_core_reset_n[port]),
+      .scan_enable       (scan_enable),
       .flush             (retry_flush),
       .crossbar_valid    (output_valid[port]),
       .crossbar_vc       (output_vc[port]),
@@ -289,6 +292,7 @@ module sibillini_core
   router u_router (
     .clk                 (core_clk),
     .reset_n             (core_reset_n),
+    .scan_enable         (scan_enable),
     .port_up             (port_up),
     .input_available     (input_available),
     .input_read_valid    (input_read_valid),
@@ -346,6 +350,7 @@ module sibillini_core
     .clk                 (core_clk),
     .reset_copy_n        (core_reset_copy_n),
     .reset_n             (core_reset_n),
+    .scan_enable         (scan_enable),
     .spi_sclk            (spi_sclk),
     .spi_cs_n            (spi_cs_n),
     .spi_mosi            (spi_mosi),
diff --git a/rtl/spi_slave.sv b/rtl/spi_slave.sv
index bd69af6..eee77b2 100644
--- a/rtl/spi_slave.sv
+++ b/rtl/spi_slave.sv
@@ -3,6 +3,7 @@
 module spi_slave (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        scan_enable,
   input  logic        spi_sclk,
   input  logic        spi_cs_n,
   input  logic        spi_mosi,
@@ -67,16 +68,10 @@ module spi_slave (
       deselected_cycles <= 2'd0;
       selected <= 1'b0;
       bit_count <= 6'd0;
-      command_shift <= 7'd0;
-      command_write <= 1'b0;
-      address <= 7'd0;
-      data_shift <= 31'd0;
       read_request <= 1'b0;
       read_load <= 1'b0;
-      read_shift <= 32'd0;
       read_done <= 1'b0;
       write_request <= 1'b0;
-      write_data <= 32'd0;
       spi_miso <= 1'b0;
     end else begin
       sclk_previous <= sclk;
@@ -101,9 +96,52 @@ module spi_slave (
         bit_count <= 6'd0;
       end
 
-      // sample on the rising edge
+      // count bits on the rising edge
       if (selected && sclk_rising && bit_count != 6'(TRANSACTION_BITS)) begin
         bit_count <= bit_count + 6'd1;
+      end
+
+      // request the command
+      if (command_done) begin
+        read_request <= !command_shift[6];
+      end
+
+      // complete the transaction
+      if (last_bit) begin
+        write_request <= command_write;
+        read_done <= !command_write;
+      end
+
+      // drive the output bit
+      if (!selected || cs_n) begin
+        spi_miso <= 1'b0;
+      end else if (sclk_falling && !command_write
+                   && bit_count >= 6'(COMMAND_BITS) && bit_count < 6'(TRANSACTION_BITS)) begin
+        spi_miso <= read_shift[31];
+      end
+    end
+  end
+
+  // open the receive registers on a rising edge in a transaction
+  logic receive_clk;
+
+  clock_gate u_receive_gate (
+    .clk         (clk),
+    .enable      (selected && sclk_rising),
+    .test_enable (scan_enable),
+    .gated_clk   (receive_clk)
+  );
+
+  always_ff @(posedge receive_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      command_shift <= 7'd0;
+      command_write <= 1'b0;
+      address <= 7'd0;
+      data_shift <= 31'd0;
+      write_data <= 32'd0;
+    end else begin
+      // sample on the rising edge
+      if (selected && sclk_rising && bit_count != 6'(TRANSACTION_BITS)) begin
         if (bit_count < 6'(COMMAND_BITS)) begin
           command_shift <= {command_shift[5:0], mosi};
         end else begin
@@ -115,26 +153,36 @@ module spi_slave (
       if (command_done) begin
         command_write <= command_shift[6];
         address <= {command_shift[5:0], mosi};
-        read_request <= !command_shift[6];
       end
 
-      // complete the transaction
+      // take the written word
       if (last_bit) begin
-        write_request <= command_write;
         write_data <= {data_shift, mosi};
-        read_done <= !command_write;
       end
+    end
+  end
 
-      // shift out on falling edges
+  // open the transmit register on a load or a falling edge in a transaction
+  logic transmit_clk;
+
+  clock_gate u_transmit_gate (
+    .clk         (clk),
+    .enable      (read_load || (selected && sclk_falling)),
+    .test_enable (scan_enable),
+    .gated_clk   (transmit_clk)
+  );
+
+  always_ff @(posedge transmit_clk or negedge reset_n) begin
+    if (!reset_n) begin
+      read_shift <= 32'd0;
+    end else begin
       if (read_load) begin
         read_shift <= read_data;
       end
 
-      if (!selected || cs_n) begin
-        spi_miso <= 1'b0;
-      end else if (sclk_falling && !command_write
-                   && bit_count >= 6'(COMMAND_BITS) && bit_count < 6'(TRANSACTION_BITS)) begin
-        spi_miso <= read_shift[31];
+      // shift out on falling edges
+      if (selected && !cs_n && sclk_falling && !command_write
+          && bit_count >= 6'(COMMAND_BITS) && bit_count < 6'(TRANSACTION_BITS)) begin
         read_shift <= {read_shift[30:0], 1'b0};
       end
     end
