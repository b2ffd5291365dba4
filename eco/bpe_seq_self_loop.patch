--- a/rtl/bpe_seq.sv
+++ b/rtl/bpe_seq.sv
@@ -53,13 +53,16 @@
     logic [1:0]  loop_index;
     logic        loop_end;
     logic        loop_taken;
+    logic        self_loop;
     logic [6:0]  sequential_address;
     logic [6:0]  fetch_address;
     logic        fetch_enable;
+    logic        fetch_read;
     logic [5:0]  repeat_base;
     logic [6:0]  loop_start [4];
     logic [15:0] loop_count [4];
     logic [3:0]  counter_zero;
+    logic [3:0]  loop_at_pc;
     logic        fetching_next;
 
     always_comb begin
@@ -67,6 +70,7 @@
             loop_start[loop]   = loop_start_flat[loop*7 +: 7];
             loop_count[loop]   = loop_count_flat[loop*16 +: 16];
             counter_zero[loop] = loop_counter[loop] == 16'd0;
+            loop_at_pc[loop]   = loop_start[loop] == pc;
         end
     end
 
@@ -75,8 +79,8 @@
     // ------------------------------------------------------------------------
 
     // The macro output is the step in decode only in the cycle after its
-    // read. A step that repeats or waits is kept in the hold register, so
-    // the macro is read only for the step that issues next.
+    // read. A step that repeats, waits or loops onto itself is kept in the
+    // hold register, so the macro is read only for a new step.
     assign word       = decode_fresh ? read_data : hold_word;
     assign issue_word = word;
     assign pbop       = word[13:11];
@@ -104,6 +108,14 @@
     assign fetch_address      = loop_taken ? loop_start[loop_index] : sequential_address;
     assign fetch_enable       = (first_fetch && !halt_request) || (advance && !stop);
 
+    // A taken loop whose start is the step in decode issues that step again
+    // from the hold register, which is valid because the host writes the
+    // program and LOOP_START only while halted. The start compares are made
+    // on registers, so the read data only selects one on its way to the
+    // macro enable.
+    assign self_loop  = loop_taken && loop_at_pc[loop_index];
+    assign fetch_read = fetch_enable && !self_loop;
+
     always_comb begin
         if (start) begin
             fetching_next = 1'b1;
@@ -131,7 +143,7 @@
             fetching          <= fetching_next;
             first_fetch       <= start;
             decode_valid      <= fetch_enable || (decode_valid && !advance && !halt_request);
-            decode_fresh      <= fetch_enable;
+            decode_fresh      <= fetch_read;
             host_read_pending <= host_enable && !host_write;
             if (fetching && !fetching_next) begin
                 drain <= DRAIN_CYCLES;
@@ -172,10 +184,16 @@
             if (fetch_enable) begin
                 pc <= fetch_address;
             end
-            if (decode_valid && decode_fresh && !advance) begin
+            // Every fresh word is kept, and REPEAT is reloaded at every
+            // advance, so that the self-loop flag, which follows the macro
+            // read data, reaches only the macro enable and decode_fresh. A
+            // load that the next step does not use is never read.
+            if (decode_fresh) begin
                 hold_word <= read_data;
             end
-            if (decode_valid && !advance) begin
+            if (advance) begin
+                repeat_left <= word[59:54];
+            end else if (decode_valid) begin
                 repeat_left <= issue ? repeat_base - 6'd1 : repeat_base;
             end
         end
@@ -204,7 +222,7 @@
     // The host reaches the macro only while the engine is halted
     bpe_sram_128x64 u_prog (
         .clk         (clk),
-        .enable      (fetch_enable || host_enable),
+        .enable      (fetch_read || host_enable),
         .write       (host_enable && host_write),
         .address     (fetching ? fetch_address : host_address),
         .write_data  (host_write_data),
