--- a/rtl/router_input.sv
+++ b/rtl/router_input.sv
@@ -117,7 +117,7 @@
     result.invalid = 1'b0;
     result.empty = 1'b0;
     if (error) begin
-      result.next = VC_DISCARD;
+      result.next = last ? VC_HEADER : VC_DISCARD;
     end else if (first_flag) begin
       result.empty = 1'b1;
       result.next = last ? VC_HEADER : VC_DISCARD;
@@ -259,7 +259,13 @@
   assign present = current.spill || (current.read && in_valid);
   assign word_in = current.spill ? spill_word[pop_slot] : in_word;
   assign error_in = current.spill ? spill_error[pop_slot] : in_error;
-  assign end_in = current.spill ? spill_end[pop_slot] : (!in_error && word_end(in_word));
+  assign end_in = current.spill ? spill_end[pop_slot] : word_end(in_word);
+
+  // A read of the VC may still issue while an uncorrectable end word stands here. Its word then comes
+  // back after the end, as a read issued one cycle earlier does, and the issue logic stays as it was.
+  logic block_end;
+
+  assign block_end = current.spill ? spill_end[pop_slot] : (!in_error && word_end(in_word));
   assign end_first = word_in[32] && ((word_in[7:0] == SYM_EOP) || (word_in[7:0] == SYM_EEP));
   assign current_state = state[current.vc];
 
@@ -357,7 +363,7 @@
     for (int vc = 0; vc < VC_COUNT; vc++) begin
       logic sendable;
       logic readable;
-      block_now[vc] = live && is_word && present && end_in && (current.vc == VC_BITS'(vc));
+      block_now[vc] = live && is_word && present && block_end && (current.vc == VC_BITS'(vc));
       sendable = port_up[target[vc]] && credit_ok[target[vc]][vc];
       readable = available[vc] && speculate_ok[vc] && !block_now[vc];
       want[vc] = 1'b0;
@@ -582,7 +588,7 @@
         end else if (do_discard && end_in) begin
           after_stage = VC_HEADER;
         end else if (do_forward && error_in) begin
-          after_stage = (after_issue == VC_LAST) ? VC_DISCARD_LAST : VC_DISCARD;
+          after_stage = end_in ? VC_HEADER : ((after_issue == VC_LAST) ? VC_DISCARD_LAST : VC_DISCARD);
         end else if (do_forward && end_in) begin
           after_stage = (delete[vc] && !end_first) ? VC_TAIL : VC_HEADER;
         end else if ((current.kind == OP_HEAD) && current.last && ((current_state == VC_FORWARD) || (current_state == VC_LAST) || (current_state == VC_DISCARD_LAST))) begin
--- a/rtl/rx_buffer.sv
+++ b/rtl/rx_buffer.sv
@@ -161,6 +161,18 @@
     end
   end
 
+  // an EOP or EEP in any byte ends a packet
+  function automatic logic holds_end(input word_t value);
+    logic found;
+    found = 1'b0;
+    for (int index = 0; index < 4; index++) begin
+      if (value[32 + index] && (value[8*index +: 8] == SYM_EOP || value[8*index +: 8] == SYM_EEP)) begin
+        found = 1'b1;
+      end
+    end
+    return found;
+  endfunction
+
   // encode the write word
   logic [6:0] write_check;
 
@@ -223,7 +235,7 @@
       sram_write <= write_accept;
       if (write_accept) begin
         sram_address <= write_address;
-        sram_write_data <= {5'b0, write_check ^ (inject_write ? inject_pattern : 7'b0), write_word};
+        sram_write_data <= {2'b0, {3{holds_end(write_word)}}, write_check ^ (inject_write ? inject_pattern : 7'b0), write_word};
       end else if (read_accept) begin
         sram_address <= read_address;
       end
@@ -246,7 +258,7 @@
   logic [VC_BITS-1:0] macro_read_vc;
   logic               word_valid;
   logic [VC_BITS-1:0] word_vc;
-  logic [42:0]        word;
+  logic [45:0]        word;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -267,7 +279,7 @@
       word_valid <= macro_read_valid && !flush;
       if (macro_read_valid) begin
         word_vc <= macro_read_vc;
-        word <= sram_read_data[42:0];
+        word <= sram_read_data[45:0];
       end
     end
   end
@@ -287,6 +299,17 @@
     .uncorrectable  (word_uncorrectable)
   );
 
+  // The end flag is kept three times outside the code, so it survives an uncorrectable word. Such a word is
+  // passed on as an EEP word when the majority of its copies is set, and as a word of four zero data bytes
+  // otherwise, so the router sees where the broken packet ends.
+  localparam word_t EEP_WORD = {4'b1111, SYM_FILL, SYM_FILL, SYM_FILL, SYM_EEP};
+
+  logic  word_end;
+  word_t passed_word;
+
+  assign word_end = (word[43] & word[44]) | (word[43] & word[45]) | (word[44] & word[45]);
+  assign passed_word = !word_uncorrectable ? corrected_word : (word_end ? EEP_WORD : '0);
+
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       data_valid <= 1'b0;
@@ -300,7 +323,7 @@
       corrected <= word_valid && !flush && word_corrected;
       uncorrectable <= word_valid && !flush && word_uncorrectable;
       if (word_valid) begin
-        data <= corrected_word;
+        data <= passed_word;
         data_vc <= word_vc;
         data_error <= word_uncorrectable;
       end
