diff -ruN a/rtl/charoite_cic.v b/rtl/charoite_cic.v
--- a/rtl/charoite_cic.v	2026-12-20 23:28:08.501265658 +0000
+++ b/rtl/charoite_cic.v	2026-12-20 23:44:04.580136468 +0000
@@ -133,6 +133,8 @@
     wire         half_cancelled;
     wire         cancelled_half;
     wire         cancel_clipped;
+    wire         pair_drained;
+    wire         pair_sent;
 
     // Pilots
     wire         pilots_ready;
@@ -258,7 +260,8 @@
         .slot_number          (slot_number),
         .tag_error_set        (check_error),
         .strobe_missed_set    (strobe_missed),
-        .cancel_clipped       (cancel_clipped)
+        .cancel_clipped       (cancel_clipped),
+        .pair_sent            (pair_sent)
     );
 
     cic_sequencer u_sequencer (
@@ -304,6 +307,8 @@
         .drain_base           (drain_base),
         .drain_symbol         (drain_symbol),
         .drain_start          (drain_start),
+        .drain_busy           (drain_busy),
+        .pair_drained         (pair_drained),
         .framed               (framed),
         .slot_number          (slot_number),
         .strobe_missed        (strobe_missed)
@@ -425,7 +430,9 @@
         .out_ready       (out_ready),
         .out_data        (out_data),
         .out_symbol      (out_symbol),
-        .out_bin         (out_bin)
+        .out_bin         (out_bin),
+        .pair_drained    (pair_drained),
+        .pair_sent       (pair_sent)
     );
 
     // ------------------------------------------------------------------------
diff -ruN a/rtl/cic_regs.v b/rtl/cic_regs.v
--- a/rtl/cic_regs.v	2026-12-20 23:28:08.500474765 +0000
+++ b/rtl/cic_regs.v	2026-12-20 23:28:18.227905525 +0000
@@ -71,7 +71,8 @@
     input  wire [4:0]  slot_number,
     input  wire        tag_error_set,
     input  wire        strobe_missed_set,
-    input  wire        cancel_clipped
+    input  wire        cancel_clipped,
+    input  wire        pair_sent
 );
 
     localparam [1:0] OKAY   = 2'b00;
@@ -299,6 +300,7 @@
     reg        tag_error;
     reg        strobe_missed;
     reg        cancel_saturated;
+    reg        pair_done;
 
     reg [8:0]  pending_cell0_id;
     reg [8:0]  pending_cell1_id;
@@ -330,8 +332,8 @@
             WORD_ROT_STEP:    read_value = {16'd0, pending_rot_step};
             WORD_FREQ_OFFSET: read_value = {27'd0, pending_freq_offset};
             WORD_COMMIT:      read_value = {31'd0, commit_pending};
-            WORD_STATUS:      read_value = {19'd0, slot_number, 3'd0, cancel_saturated, tag_error, strobe_missed,
-                                            framed, commit_pending};
+            WORD_STATUS:      read_value = {19'd0, slot_number, 2'd0, pair_done, cancel_saturated, tag_error,
+                                            strobe_missed, framed, commit_pending};
             default: begin
                 if (kernel_word)
                     read_value = {4'd0, kernel_read_data[23:12], 4'd0, kernel_read_data[11:0]};
@@ -463,6 +465,7 @@
             tag_error        <= 1'b0;
             strobe_missed    <= 1'b0;
             cancel_saturated <= 1'b0;
+            pair_done        <= 1'b0;
         end else begin
             if (tag_error_set)
                 tag_error <= 1'b1;
@@ -476,6 +479,10 @@
                 cancel_saturated <= 1'b1;
             else if (status_write & request_value[4])
                 cancel_saturated <= 1'b0;
+            if (pair_sent)
+                pair_done <= 1'b1;
+            else if (status_write & request_value[5])
+                pair_done <= 1'b0;
         end
     end
 
diff -ruN a/rtl/cic_sequencer.v b/rtl/cic_sequencer.v
--- a/rtl/cic_sequencer.v	2026-12-20 23:28:08.501001969 +0000
+++ b/rtl/cic_sequencer.v	2026-12-20 23:44:04.578348840 +0000
@@ -61,6 +61,10 @@
     output wire [9:0]  drain_base,
     output wire [3:0]  drain_symbol,
     input  wire        drain_start,
+    input  wire        drain_busy,
+
+    // Drain of a cancelled pair's second half ended (release 1.4)
+    output wire        pair_drained,
 
     // Status
     output reg         framed,
@@ -400,6 +404,40 @@
     assign drain_base   = slot_base(drain_slot);
     assign drain_symbol = slot_symbol[drain_slot];
 
+    // ------------------------------------------------------------------------
+    // Cancelled second half on its way out (release 1.4)
+    // ------------------------------------------------------------------------
+    // done_slot keeps the slot of a cancelled second half from the end of its
+    // cancellation until its drain starts; 3, which no slot uses, means none.
+    // done_drain then marks that drain until drain_busy falls, one cycle
+    // after its last word is read. The next pair's cancellation ends only
+    // after this drain has started, since that pair's second half is written
+    // behind the drain of this pair's first half, so one slot register is
+    // enough.
+
+    reg  [1:0] done_slot;
+    reg        done_drain;
+
+    wire       done_start = drain_start & (drain_slot == done_slot);
+
+    always @(posedge clk) begin
+        if (reset) begin
+            done_slot  <= 2'd3;
+            done_drain <= 1'b0;
+        end else begin
+            if (release_second)
+                done_slot <= second_slot;
+            else if (done_start)
+                done_slot <= 2'd3;
+            if (done_start)
+                done_drain <= 1'b1;
+            else if (!drain_busy)
+                done_drain <= 1'b0;
+        end
+    end
+
+    assign pair_drained = done_drain & ~drain_busy;
+
 endmodule
 
 `default_nettype wire
diff -ruN a/rtl/cic_stream_out.v b/rtl/cic_stream_out.v
--- a/rtl/cic_stream_out.v	2026-12-20 23:28:08.501197375 +0000
+++ b/rtl/cic_stream_out.v	2026-12-20 23:44:04.579398579 +0000
@@ -30,7 +30,11 @@
     input  wire         out_ready,
     output reg  [63:0]  out_data,
     output reg  [3:0]   out_symbol,
-    output reg  [9:0]   out_bin
+    output reg  [9:0]   out_bin,
+
+    // Last bin of a cancelled pair's second half (release 1.4)
+    input  wire         pair_drained,
+    output reg          pair_sent
 );
 
     localparam [8:0] LAST_WORD = 9'd305;
@@ -161,6 +165,34 @@
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Last bin of a cancelled pair's second half (release 1.4)
+    // ------------------------------------------------------------------------
+    // pair_tail is set one cycle after the last word of such a half is read
+    // from the ring. At that grant at most three earlier words of the half
+    // wait in the buffer, so from then until its last bin leaves, the output
+    // register holds bins 603 to 611 of that half. Of these only bin 611 has bits 5, 1
+    // and 0 set, so those three bits find it. pair_sent marks its transfer
+    // one cycle later.
+
+    reg  pair_tail;
+
+    wire last_bin  = out_bin[5] & out_bin[1] & out_bin[0];
+    wire tail_sent = pair_tail & out_valid & out_ready & last_bin;
+
+    always @(posedge clk) begin
+        if (reset)
+            pair_tail <= 1'b0;
+        else if (pair_drained)
+            pair_tail <= 1'b1;
+        else if (tail_sent)
+            pair_tail <= 1'b0;
+    end
+
+    always @(posedge clk) begin
+        pair_sent <= tail_sent;
+    end
+
 endmodule
 
 `default_nettype wire
