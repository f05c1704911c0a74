diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -64,8 +64,8 @@
       "+test=collide",
       "+test=cell_ids",
       "+test=saturation",
-      "+test=unframed",
-      "+test=saturation_flag"
+      "+test=saturation_flag",
+      "+test=pair_done"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -67,7 +67,8 @@
      - ``workload``
      - Realistic symbol timing, full output rate. Prints
        ``FIGURE pair_drain_cycles`` and fails above 32,000. STATUS is read
-       after the last output bin, with ``cancel_saturated`` clear.
+       after the last output bin, with ``cancel_saturated`` clear and
+       ``pair_done`` set.
      - 441,595
    * - ``+test=stalls +seed=1``
      - ``short``
@@ -114,7 +115,8 @@
    * - ``+test=saturation``
      - ``saturation``
      - Saturation of the regenerated pilots and of the output. STATUS is
-       read after the last output bin, with ``cancel_saturated`` set.
+       read after the last output bin, with ``cancel_saturated`` and
+       ``pair_done`` set.
      - 61,009
    * - ``+test=unframed``
      - ``unframed``
@@ -126,9 +128,21 @@
        writes, an AXI reset and a core reset in mid-traffic, and the first
        STATUS read after each reset.
      - 239,954
+   * - ``+test=pair_done``
+     - ``pair_done`` three times
+     - The pair-done flag of section 9: clear while a pair's last bin is
+       held, set at the read taken with its transfer, kept and cleared by
+       STATUS writes, an AXI reset, core resets in a pair's cancellation
+       and at its held last bin, and the saturation of one pair read as
+       firmware would.
+     - 579,299
 
 Every run also prints ``FIGURE cycles`` with its length in cycles.
 
+The sign-off command takes twelve runs at most. The design's run list
+therefore carries ``+test=pair_done`` in place of ``+test=unframed``, whose
+check the opening pair of the pair_done case repeats in every pass.
+
 4 Checks in every run
 =====================
 
@@ -145,9 +159,13 @@
 * A read that follows a wait for an output bin is presented at the tick
   after that bin is seen, so its address handshake completes at the next
   ``axi_clk`` edge. The run prints the cycles between the two.
-* The first read after an AXI reset of a case event, or after the core
-  reset of the saturation_flag run, must be taken at the second ``axi_clk``
-  edge that samples both resets high.
+* The first read after an AXI reset of a case event, or after a core
+  reset of the saturation_flag and pair_done runs, must be taken at the
+  second ``axi_clk`` edge that samples both resets high.
+* Bit 5 of a read is left out of the comparison where the case marks it
+  open.
+* A read that follows a release of a held bin must be taken on the edge
+  that transfers the bin.
 * ``in_ready`` and ``out_valid`` are low after every edge that sampled
   ``core_rst_n`` low. The AXI ready outputs are low after every ``axi_clk``
   edge that sampled either reset low, and ``bvalid`` and ``rvalid`` after
@@ -368,3 +386,74 @@
 three cycles before it to three cycles after it, and checks that only a clip
 before that cycle is cleared. The same bench checks the set, the write with
 bit 4 clear, the AXI reset and the core reset on the slave alone.
+
+9 Pair-done flag
+================
+
+STATUS bit 5, ``pair_done``, is checked against the reference model in the
+same way. A read placed before a cancelled pair's last input bin, or while
+``out_ready`` holds that pair's last bin, expects the flag clear. A release
+of the held bin, a wait for an output bin or a poll of STATUS until bit 5 is
+set shows that the bin has left, and the reads after it expect the flag set
+until a clear. Where the last bin of a pair may or may not have left, the
+model marks the read open and bit 5 is not compared. This is the case for
+the STATUS reads of the short, collide, cell_ids and resume cases, six of
+the nine of the reconfig case and three of the saturation_flag case, which
+were placed for earlier releases.
+
+A release presents its read at an ``axi_clk`` tick and raises ``out_ready``
+at the next ``core_clk`` tick, so the read's address handshake and the
+transfer of the held bin complete on the same edge. This is the earliest
+read that the interface specification fixes, and it must return the flag
+set.
+
+The pair_done run takes the case three times. The first pass stops at the
+second cancelled pair's last input bin and applies the core reset 2,000
+cycles later, while that pair is cancelled. The second pass applies it while
+``out_ready`` holds the same pair's last bin. The third pass runs the case
+in full. Each pass after a reset opens with the case's STATUS read as the
+first access after it, which must find the flag clear, and the pass's later
+reads show that the cut pair never sets it. The steps of a full pass are
+listed below.
+
+.. list-table:: Steps of the pair_done case
+   :header-rows: 1
+   :widths: 34 66
+
+   * - Step
+     - Check
+   * - Pair before framing
+     - passes unchanged, flag clear once it has left
+   * - First cancelled pair
+     - clear before its last input bin and while its last bin is held, set
+       at the read taken with the transfer, kept by a write of 0xFFFF_FFDF
+   * - Second cancelled pair
+     - still set while its last bin is held and 4,000 cycles later, set
+       after the release, cleared by a write of 0x20
+   * - Third cancelled pair
+     - clear while its last bin is held and 5,000 cycles later, set at the
+       read taken with the transfer
+   * - Pair with no cell enabled
+     - passes unchanged, flag clear
+   * - Second half without bins 301 to 310
+     - ``tag_error`` set, first half unchanged, flag clear
+   * - Symbol 0, then symbol 2
+     - both unchanged, flag clear
+   * - Clipping pair, saturating configuration
+     - bits 4 and 5 cleared before the last input bin, STATUS polled until
+       bit 5 is set, then read with bits 4 and 5 set
+   * - Clean pair
+     - the same, with bit 4 clear and bit 5 set
+   * - AXI reset at bin 100 of the last symbol
+     - flag set at the first read after it, cleared by a write of 0x20 at
+       the end
+
+A set and a clearing write in the same ``core_clk`` cycle cannot be arranged
+through the ports. The unit testbench in ``eco/eco2_pair_done/unit`` covers
+it on the register slave alone, holding bit 5 to bits 3 and 4 at every
+cycle around a clearing write and around a read.
+
+The latency of one cycle from the transfer to the set is not fully seen at
+the ports. The slave samples STATUS at least three cycles after a read's
+address handshake, so a set that came one or two cycles late would still
+pass the run.
diff -ruN a/tb/charoite_cic_tb.sv b/tb/charoite_cic_tb.sv
--- a/tb/charoite_cic_tb.sv
+++ b/tb/charoite_cic_tb.sv
@@ -49,6 +49,12 @@
   localparam logic [31:0] RESET_FREQ_OFFSET = 32'h0000_000B;
 
   localparam int STATUS_COMMIT_PENDING = 0;
+  localparam int STATUS_PAIR_DONE      = 5;
+
+  localparam int POLL_LIMIT       = 100000;
+  localparam int CUT_CANCELLATION = 0;
+  localparam int CUT_HELD         = 1;
+  localparam int CUT_DELAY        = 2000;
 
   localparam int MODE_BURST  = 0;
   localparam int MODE_GAPS   = 1;
@@ -292,6 +298,13 @@
   bit     axi_reset_request;
   int     waited_line;
 
+  // output held by out_ready, and core reset points of the pair_done run
+  int     output_hold_line;
+  bit     release_with_read;
+  int     cut_mode;
+  bit     cut_request;
+  bit     input_halted;
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -703,6 +716,14 @@
     repeat (10) @(core_tick);
   endtask
 
+  // A case marks the reads whose pair_done bit the ports leave open.
+  function automatic bit read_differs(input logic [79:0] word, input logic [31:0] read_data,
+                                      input logic [1:0] response);
+    logic [31:0] compared;
+    compared = word[44] ? ~(32'd1 << STATUS_PAIR_DONE) : 32'hFFFF_FFFF;
+    return response !== word[51:50] || ((read_data ^ word[31:0]) & compared) !== 32'd0;
+  endfunction
+
   // Presents a read event at this tick. After a reset the caller is at the
   // tick of the first edge that sampled both resets high, and the next edge
   // must take the read.
@@ -721,7 +742,7 @@
     axi_release();
     if (after_reset && taken_cycle != presented_cycle + 2)
       report_error($sformatf("event %0d: read not taken at the second edge that sampled both resets high", number));
-    if (response !== word[51:50] || read_data !== word[31:0])
+    if (read_differs(word, read_data, response))
       report_error($sformatf("event %0d: read of %03h gave %08h %b, expected %08h %b",
                              number, word[43:32], read_data, response, word[31:0], word[51:50]));
   endtask
@@ -790,11 +811,14 @@
           read_event_now(set, number, 1'b0, taken_cycle);
           $display("event %0d: read of %03h taken %0d cycles after output bin %0d left", number, address,
                    taken_cycle - output_cycle[waited_line], waited_line);
+        end else if (release_with_read) begin
+          release_read(set, number);
+          release_with_read = 1'b0;
         end else begin
           axi_acquire();
           axi_read(address, read_data, response);
           axi_release();
-          if (response !== expected_response || read_data !== data)
+          if (read_differs(word, read_data, response))
             report_error($sformatf("event %0d: read of %03h gave %08h %b, expected %08h %b",
                                    number, address, read_data, response, data, expected_response));
         end
@@ -815,14 +839,120 @@
         $display("event %0d: AXI reset from input bin %0d on, with %0d output bins taken", number, word[79:56],
                  output_count);
       end
+      4'd7: hold_output(number, int'(data));
+      4'd8: begin
+        if (output_hold_line < 0)
+          fail($sformatf("event %0d releases the output with no bin held", number));
+        if (number + 1 < event_count[set] && events[set][number + 1][55:52] == 4'd2 &&
+            events[set][number + 1][79:56] == word[79:56])
+          release_with_read = 1'b1;
+        else
+          release_output();
+      end
+      4'd9: poll_pair_done(number, int'(data));
+      4'd10: repeat (int'(data)) @(core_tick);
+      4'd11: begin
+        if (int'(data) == cut_mode) begin
+          input_halted = 1'b1;
+          cut_request  = 1'b1;
+          $display("event %0d: core reset point at input bin %0d, with %0d output bins taken", number,
+                   word[79:56], output_count);
+        end
+      end
       default: fail($sformatf("event %0d has unknown kind %0d", number, kind));
     endcase
     if (kind != 4'd5)
       read_at_once = 1'b0;
   endtask
 
+  // ==========================================================================
+  // Held output and pair_done
+  // ==========================================================================
+
+  // Holds out_ready low once output bin line is next, and returns once that
+  // bin is offered and not taken.
+  task automatic hold_output(input int number, input int line);
+    if (line >= expected_count[output_set] || output_count > line)
+      fail($sformatf("event %0d holds output bin %0d, with %0d of %0d taken", number, line, output_count,
+                     expected_count[output_set]));
+    output_hold_line = line;
+    if (output_count >= line)
+      out_ready <= 1'b0;
+    while (!(output_count == line && edge_out_valid === 1'b1 && edge_out_ready === 1'b0))
+      @(core_tick);
+    $display("event %0d: output bin %0d held from core cycle %0d", number, line, core_cycle);
+  endtask
+
+  task automatic release_output();
+    output_hold_line = -1;
+    out_ready <= 1'b1;
+  endtask
+
+  // Presents a read at an axi_clk tick and releases the held bin at the next
+  // core_clk tick, so that the read's address handshake and the bin's
+  // transfer complete on the same edge.
+  task automatic release_read(input int set, input int number);
+    logic [79:0] word;
+    logic [31:0] read_data;
+    logic [1:0]  response;
+    int          line;
+    longint      taken_cycle;
+    word = events[set][number];
+    line = output_hold_line;
+    axi_acquire();
+    @(axi_tick);
+    s_axi_arvalid <= 1'b1;
+    s_axi_araddr  <= word[43:32];
+    @(core_tick);
+    release_output();
+    @(axi_tick);
+    if (edge_arready !== 1'b1) begin
+      report_error($sformatf("event %0d: read not taken at the edge planned for the held bin", number));
+      axi_read_handshake(word[43:32]);
+    end
+    taken_cycle = core_cycle;
+    s_axi_arvalid <= 1'b0;
+    axi_read_response(read_data, response);
+    axi_release();
+    if (output_count <= line || output_cycle[line] != taken_cycle)
+      report_error($sformatf("event %0d: held output bin %0d not taken at core cycle %0d with the read", number,
+                             line, taken_cycle));
+    if (read_differs(word, read_data, response))
+      report_error($sformatf("event %0d: read of %03h with the held bin's transfer gave %08h %b, expected %08h %b",
+                             number, word[43:32], read_data, response, word[31:0], word[51:50]));
+    $display("event %0d: read of %03h taken with output bin %0d at core cycle %0d", number, word[43:32], line,
+             taken_cycle);
+  endtask
+
+  // Reads STATUS until pair_done is set. The pair's last bin must have left
+  // before the read that sees it returns.
+  task automatic poll_pair_done(input int number, input int line);
+    logic [31:0] data;
+    logic [1:0]  response;
+    longint      start;
+    int          reads;
+    start = core_cycle;
+    reads = 0;
+    do begin
+      axi_acquire();
+      axi_read(ADDRESS_STATUS, data, response);
+      axi_release();
+      reads++;
+      if (response !== OKAY)
+        report_error($sformatf("event %0d: STATUS read answered %b", number, response));
+      if (core_cycle - start > POLL_LIMIT)
+        fail($sformatf("event %0d: pair_done not set within %0d cycles", number, POLL_LIMIT));
+    end while (data[STATUS_PAIR_DONE] !== 1'b1);
+    if (output_count <= line)
+      report_error($sformatf("event %0d: pair_done set with output bin %0d not yet taken", number, line));
+    else
+      $display("event %0d: pair_done set at read %0d, returned %0d cycles after output bin %0d left", number,
+               reads, core_cycle - output_cycle[line], line);
+  endtask
+
   task automatic run_events(input int set, input int line);
-    while (event_pointer[set] < event_count[set] && events[set][event_pointer[set]][79:56] <= line) begin
+    while (!input_halted && event_pointer[set] < event_count[set] &&
+           events[set][event_pointer[set]][79:56] <= line) begin
       perform_event(set, event_pointer[set]);
       event_pointer[set] = event_pointer[set] + 1;
     end
@@ -850,6 +980,8 @@
         return;
       if (!input_skip_events)
         run_events(set, line);
+      if (input_halted)
+        return;
 
       if (mode == MODE_TIMED && word[73:64] == 10'd0) begin
         if (segment < 0)
@@ -940,7 +1072,9 @@
   // Output stream
   // ==========================================================================
 
-  always @(core_tick) begin
+  // Called at every tick by the monitor below once it has counted the edge's
+  // transfer, so that a held bin is never taken.
+  task automatic drive_out_ready();
     logic [31:0] draw;
     if (output_mode == MODE_GAPS) begin
       if (output_pause > 0) begin
@@ -957,7 +1091,9 @@
       end
     end else
       out_ready <= 1'b1;
-  end
+    if (output_hold_line >= 0 && output_count >= output_hold_line)
+      out_ready <= 1'b0;
+  endtask
 
   always @(core_tick) begin
     logic [79:0] word;
@@ -989,6 +1125,7 @@
         output_count = output_count + 1;
       end
     end
+    drive_out_ready();
   end
 
   // ==========================================================================
@@ -1600,6 +1737,69 @@
   endtask
 
   // ==========================================================================
+  // Run: pair done
+  // ==========================================================================
+
+  // Runs a set from its present event to its core reset point of the given
+  // mode, applies the reset there and presents the opening read of the next
+  // set as the first access after it. At a point in a pair's cancellation
+  // the reset follows CUT_DELAY cycles later. At a held last bin it is
+  // applied while out_ready holds the bin.
+  task automatic cut_pass(input int set, input int next, input int mode);
+    longint taken_cycle;
+    cut_mode          = mode;
+    cut_request       = 1'b0;
+    input_halted      = 1'b0;
+    release_with_read = 1'b0;
+    drive_lines(set, 0, stimulus_count[set], MODE_BURST);
+    if (!cut_request)
+      fail($sformatf("case has no core reset point of mode %0d", mode));
+    if (mode == CUT_CANCELLATION)
+      repeat (CUT_DELAY) @(core_tick);
+    else if (output_hold_line < 0 || edge_out_valid !== 1'b1 || edge_out_ready !== 1'b0)
+      fail("no output bin held at the core reset point");
+
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    $display("core reset with %0d of %0d output bins taken%s", output_count, expected_count[set],
+             (mode == CUT_HELD) ? " and the next held" : "");
+    @(core_tick);
+    @(negedge core_clk);
+    output_set       = next;
+    output_count     = 0;
+    output_hold_line = -1;
+    repeat (3) @(core_tick);
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    shadow_reset();
+    cut_mode     = -1;
+    input_halted = 1'b0;
+
+    // first access after the reset
+    if (events[next][0][79:56] != 0 || events[next][0][55:52] != 4'd2)
+      fail("case pair_done does not open with a read");
+    do
+      @(axi_tick);
+    while (edge_core_rst_n !== 1'b1 || edge_axi_rst_n !== 1'b1);
+    read_event_now(next, 0, 1'b1, taken_cycle);
+    event_pointer[next] = 1;
+    $display("event 0: read of %03h taken at core cycle %0d, at the second edge after the core reset",
+             events[next][0][43:32], taken_cycle);
+  endtask
+
+  // The case runs to its reset point in a pair's cancellation, then again to
+  // its reset point at that pair's held last bin, then in full.
+  task automatic run_pair_done();
+    cycle_limit = 40 * longint'(3 * stimulus_count[0] + 3 * expected_count[0]) + 200000;
+    output_mode = MODE_BURST;
+    reset_block();
+    cut_pass(0, 1, CUT_CANCELLATION);
+    cut_pass(1, 0, CUT_HELD);
+    drive_lines(0, 0, stimulus_count[0], MODE_BURST);
+    finish_run();
+  endtask
+
+  // ==========================================================================
   // Run: registers
   // ==========================================================================
 
@@ -2120,6 +2320,11 @@
     read_at_once         = 1'b0;
     read_after_axi_reset = 1'b0;
     waited_line          = 0;
+    output_hold_line     = -1;
+    release_with_read    = 1'b0;
+    cut_mode             = -1;
+    cut_request          = 1'b0;
+    input_halted         = 1'b0;
     stimulus_count[0]    = 0;
     stimulus_count[1]    = 0;
     expected_count[0]    = 0;
@@ -2157,6 +2362,10 @@
         case_name[0] = "saturation_flag";
         case_name[1] = "saturation_flag";
       end
+      "pair_done": begin
+        case_name[0] = "pair_done";
+        case_name[1] = "pair_done";
+      end
       "registers":       case_name[0] = "";
       "reconfig",
       "collide",
@@ -2178,6 +2387,7 @@
       "axi_reset":       run_axi_reset();
       "midsymbol_reset": run_midsymbol_reset();
       "saturation_flag": run_saturation_flag();
+      "pair_done":       run_pair_done();
       "registers":       run_registers();
       "cell_ids":        run_held_symbol();
       default:           run_case(MODE_BURST, MODE_BURST);
