diff -ruN a/rtl/charoite_cic.v b/rtl/charoite_cic.v
--- a/rtl/charoite_cic.v
+++ b/rtl/charoite_cic.v
@@ -132,6 +132,7 @@
     wire [9:0]   half1_base;
     wire         half_cancelled;
     wire         cancelled_half;
+    wire         cancel_clipped;
 
     // Pilots
     wire         pilots_ready;
@@ -256,7 +257,8 @@
         .framed               (framed),
         .slot_number          (slot_number),
         .tag_error_set        (check_error),
-        .strobe_missed_set    (strobe_missed)
+        .strobe_missed_set    (strobe_missed),
+        .cancel_clipped       (cancel_clipped)
     );
 
     cic_sequencer u_sequencer (
@@ -399,7 +401,8 @@
         .write_word  (cancel_write_word),
         .write_data  (cancel_write_data),
         .half_done   (half_cancelled),
-        .done_half   (cancelled_half)
+        .done_half   (cancelled_half),
+        .clipped     (cancel_clipped)
     );
 
     cic_stream_out u_stream_out (
diff -ruN a/rtl/cic_canceller.v b/rtl/cic_canceller.v
--- a/rtl/cic_canceller.v
+++ b/rtl/cic_canceller.v
@@ -36,7 +36,10 @@
 
     // Cancelled halves
     output reg          half_done,
-    output reg          done_half
+    output reg          done_half,
+
+    // A component of the bins written back in this cycle was clipped
+    output reg          clipped
 );
 
     localparam [8:0]  LAST_WORD  = 9'd305;
@@ -72,6 +75,17 @@
         end
     endfunction
 
+    // A component clips when its difference lies outside the 16-bit range.
+    function clips;
+        input [15:0] sample;
+        input [17:0] estimate;
+        reg   [18:0] difference;
+        begin
+            difference = {{3{sample[15]}}, sample} - {estimate[17], estimate};
+            clips      = (difference[18:15] != 4'b0000) & (difference[18:15] != 4'b1111);
+        end
+    endfunction
+
     // ------------------------------------------------------------------------
     // Sum pairing
     // ------------------------------------------------------------------------
@@ -191,6 +205,8 @@
     wire [15:0] even_q_z = subtract(even_q, estimate[35:18]);
     wire [15:0] odd_i_z  = subtract(odd_i, estimate[53:36]);
     wire [15:0] odd_q_z  = subtract(odd_q, estimate[71:54]);
+    wire        clip     = clips(even_i, estimate[17:0])  | clips(even_q, estimate[35:18]) |
+                           clips(odd_i, estimate[53:36])  | clips(odd_q, estimate[71:54]);
 
     cic_clock_gate u_gate_result (
         .clk         (clk),
@@ -212,8 +228,10 @@
             write_valid <= 1'b0;
             half_done   <= 1'b0;
             done_half   <= 1'b0;
+            clipped     <= 1'b0;
         end else begin
             write_valid <= ring_valid;
+            clipped     <= ring_valid & clip;
             half_done   <= ring_valid & ring_entry[84] & antenna;
             if (ring_valid)
                 done_half <= ring_entry[83];
diff -ruN a/rtl/cic_regs.v b/rtl/cic_regs.v
--- a/rtl/cic_regs.v
+++ b/rtl/cic_regs.v
@@ -70,7 +70,8 @@
     input  wire        framed,
     input  wire [4:0]  slot_number,
     input  wire        tag_error_set,
-    input  wire        strobe_missed_set
+    input  wire        strobe_missed_set,
+    input  wire        cancel_clipped
 );
 
     localparam [1:0] OKAY   = 2'b00;
@@ -297,6 +298,7 @@
     reg        read_phase;
     reg        tag_error;
     reg        strobe_missed;
+    reg        cancel_saturated;
 
     reg [8:0]  pending_cell0_id;
     reg [8:0]  pending_cell1_id;
@@ -328,7 +330,7 @@
             WORD_ROT_STEP:    read_value = {16'd0, pending_rot_step};
             WORD_FREQ_OFFSET: read_value = {27'd0, pending_freq_offset};
             WORD_COMMIT:      read_value = {31'd0, commit_pending};
-            WORD_STATUS:      read_value = {19'd0, slot_number, 4'd0, tag_error, strobe_missed,
+            WORD_STATUS:      read_value = {19'd0, slot_number, 3'd0, cancel_saturated, tag_error, strobe_missed,
                                             framed, commit_pending};
             default: begin
                 if (kernel_word)
@@ -458,8 +460,9 @@
 
     always @(posedge clk) begin
         if (reset) begin
-            tag_error     <= 1'b0;
-            strobe_missed <= 1'b0;
+            tag_error        <= 1'b0;
+            strobe_missed    <= 1'b0;
+            cancel_saturated <= 1'b0;
         end else begin
             if (tag_error_set)
                 tag_error <= 1'b1;
@@ -469,6 +472,10 @@
                 strobe_missed <= 1'b1;
             else if (status_write & request_value[2])
                 strobe_missed <= 1'b0;
+            if (cancel_clipped)
+                cancel_saturated <= 1'b1;
+            else if (status_write & request_value[4])
+                cancel_saturated <= 1'b0;
         end
     end
 
