diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -64,7 +64,8 @@
       "+test=collide",
       "+test=cell_ids",
       "+test=saturation",
-      "+test=unframed"
+      "+test=unframed",
+      "+test=saturation_flag"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -66,8 +66,9 @@
    * - ``+test=workload``
      - ``workload``
      - Realistic symbol timing, full output rate. Prints
-       ``FIGURE pair_drain_cycles`` and fails above 32,000.
-     - 441,586
+       ``FIGURE pair_drain_cycles`` and fails above 32,000. STATUS is read
+       after the last output bin, with ``cancel_saturated`` clear.
+     - 441,595
    * - ``+test=stalls +seed=1``
      - ``short``
      - Seeded gaps on ``in_valid`` and low periods on ``out_ready``.
@@ -112,12 +113,19 @@
      - 61,837
    * - ``+test=saturation``
      - ``saturation``
-     - Saturation of the regenerated pilots and of the output.
-     - 61,000
+     - Saturation of the regenerated pilots and of the output. STATUS is
+       read after the last output bin, with ``cancel_saturated`` set.
+     - 61,009
    * - ``+test=unframed``
      - ``unframed``
      - Pairs without framing pass unchanged.
      - 3,272
+   * - ``+test=saturation_flag``
+     - ``saturation_flag`` twice
+     - The saturation flag of section 8: set, kept and cleared by STATUS
+       writes, an AXI reset and a core reset in mid-traffic, and the first
+       STATUS read after each reset.
+     - 239,954
 
 Every run also prints ``FIGURE cycles`` with its length in cycles.
 
@@ -134,6 +142,12 @@
 * Each AXI response of a case event equals the response and data that the
   event carries. A response is held until it is taken, and no response
   appears without a transaction in flight.
+* A read that follows a wait for an output bin is presented at the tick
+  after that bin is seen, so its address handshake completes at the next
+  ``axi_clk`` edge. The run prints the cycles between the two.
+* The first read after an AXI reset of a case event, or after the core
+  reset of the saturation_flag run, must be taken at the second ``axi_clk``
+  edge that samples both resets high.
 * ``in_ready`` and ``out_valid`` are low after every edge that sampled
   ``core_rst_n`` low. The AXI ready outputs are low after every ``axi_clk``
   edge that sampled either reset low, and ``bvalid`` and ``rvalid`` after
@@ -305,3 +319,52 @@
 edges after ``resample_done``, and five in all bench runs. The resampler runs
 only after ``resample_start`` (line 213), so ``resample_done`` does not come
 outside ``RESAMPLE``, and a core reset clears both flags.
+
+8 Saturation flag
+=================
+
+STATUS bit 4, ``cancel_saturated``, is checked against the reference model,
+which gives it only where the ports fix it. A read placed before a clipping
+pair's last input bin expects the flag clear. A read placed after a wait for
+an output bin expects it set once the first clipped bin of a pair has left,
+and after a clear it expects the flag clear only when every clipped bin of
+the pairs before it has left. The model refuses a STATUS read at any
+other place.
+
+Every bin of both pairs of the saturation_flag case clips, so the first
+clipped bin is the first bin of the pair. The checks of the run are listed
+below in their order. The run takes the case to bin 300 of its last symbol,
+then runs it again in full after the core reset.
+
+.. list-table:: Checks of the saturation_flag run
+   :header-rows: 1
+   :widths: 30 70
+
+   * - Step
+     - Check
+   * - Before the first pair's last bin
+     - flag clear
+   * - First clipped bin left
+     - flag set, read at the next ``axi_clk`` edge (2 or 3 cycles after
+       the bin)
+   * - AXI reset at input bin 1,324
+     - applied while bins flow on both streams, flag still set at the first
+       read after it
+   * - Every clipped bin left
+     - flag set, kept by a write of 0xFFFF_FFEF, cleared by a write of
+       0x10
+   * - Second pair
+     - clear before its last bin, set once its first clipped bin has left
+       and once all have left
+   * - Core reset at bin 300 of the last symbol
+     - applied with the flag set and both streams transferring, flag clear
+       at the first read after it, which opens the second pass of the case
+
+A clip and a clearing write that take effect in the same ``core_clk`` cycle
+cannot be arranged through the ports, because neither the write-back nor the
+cycle in which the slave applies a write is seen there. This case is covered
+by the unit testbench of the register slave in ``tests/unit/status_tb.sv``.
+It finds the cycle that applies a STATUS write, pulses ``cancel_clipped`` from
+three cycles before it to three cycles after it, and checks that only a clip
+before that cycle is cleared. The same bench checks the set, the write with
+bit 4 clear, the AXI reset and the core reset on the slave alone.
diff -ruN a/tb/charoite_cic_tb.sv b/tb/charoite_cic_tb.sv
--- a/tb/charoite_cic_tb.sv
+++ b/tb/charoite_cic_tb.sv
@@ -286,6 +286,12 @@
   bit     axi_slave_reset_seen;
   bit     core_reset_seen;
 
+  // accesses due at once after a wait or a reset
+  bit     read_at_once;
+  bit     read_after_axi_reset;
+  bit     axi_reset_request;
+  int     waited_line;
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -697,6 +703,55 @@
     repeat (10) @(core_tick);
   endtask
 
+  // Presents a read event at this tick. After a reset the caller is at the
+  // tick of the first edge that sampled both resets high, and the next edge
+  // must take the read.
+  task automatic read_event_now(input int set, input int number, input bit after_reset,
+                                output longint taken_cycle);
+    logic [79:0] word;
+    logic [31:0] read_data;
+    logic [1:0]  response;
+    longint      presented_cycle;
+    word = events[set][number];
+    axi_acquire();
+    presented_cycle = core_cycle;
+    axi_read_handshake(word[43:32]);
+    taken_cycle = core_cycle;
+    axi_read_response(read_data, response);
+    axi_release();
+    if (after_reset && taken_cycle != presented_cycle + 2)
+      report_error($sformatf("event %0d: read not taken at the second edge that sampled both resets high", number));
+    if (response !== word[51:50] || read_data !== word[31:0])
+      report_error($sformatf("event %0d: read of %03h gave %08h %b, expected %08h %b",
+                             number, word[43:32], read_data, response, word[31:0], word[51:50]));
+  endtask
+
+  // The AXI reset of an event runs beside the input stream. The access after
+  // it waits for the reset to begin, then returns at the tick after the first
+  // edge that samples both resets high.
+  initial begin
+    axi_reset_request = 1'b0;
+    forever begin
+      @(axi_tick);
+      if (axi_reset_request) begin
+        axi_reset_pulse();
+        axi_reset_request = 1'b0;
+      end
+    end
+  end
+
+  task automatic await_axi_reset();
+    if (!axi_reset_request) begin
+      report_error("AXI reset over before the access due after it");
+      return;
+    end
+    while (axi_rst_n !== 1'b0)
+      @(axi_tick);
+    do
+      @(axi_tick);
+    while (edge_axi_rst_n !== 1'b1 || edge_core_rst_n !== 1'b1);
+  endtask
+
   task automatic perform_event(input int set, input int number);
     logic [79:0] word;
     logic [3:0]  kind;
@@ -705,6 +760,7 @@
     logic [31:0] data;
     logic [31:0] read_data;
     logic [1:0]  response;
+    longint      taken_cycle;
     word              = events[set][number];
     kind              = word[55:52];
     expected_response = word[51:50];
@@ -712,6 +768,8 @@
     data              = word[31:0];
     case (kind)
       4'd1: begin
+        if (read_after_axi_reset)
+          fail($sformatf("event %0d: a write is the first access after an AXI reset", number));
         axi_acquire();
         axi_write(address, data, 4'hF, response);
         axi_release();
@@ -722,17 +780,45 @@
           shadow_write(address, data);
       end
       4'd2: begin
-        axi_acquire();
-        axi_read(address, read_data, response);
-        axi_release();
-        if (response !== expected_response || read_data !== data)
-          report_error($sformatf("event %0d: read of %03h gave %08h %b, expected %08h %b",
-                                 number, address, read_data, response, data, expected_response));
+        if (read_after_axi_reset) begin
+          await_axi_reset();
+          read_event_now(set, number, 1'b1, taken_cycle);
+          read_after_axi_reset = 1'b0;
+          $display("event %0d: read of %03h taken at core cycle %0d, at the second edge after the AXI reset",
+                   number, address, taken_cycle);
+        end else if (read_at_once) begin
+          read_event_now(set, number, 1'b0, taken_cycle);
+          $display("event %0d: read of %03h taken %0d cycles after output bin %0d left", number, address,
+                   taken_cycle - output_cycle[waited_line], waited_line);
+        end else begin
+          axi_acquire();
+          axi_read(address, read_data, response);
+          axi_release();
+          if (response !== expected_response || read_data !== data)
+            report_error($sformatf("event %0d: read of %03h gave %08h %b, expected %08h %b",
+                                   number, address, read_data, response, data, expected_response));
+        end
       end
       4'd3: pulse_strobe(1'b1);
       4'd4: pulse_strobe(1'b0);
+      4'd5: begin
+        if (int'(data) >= expected_count[output_set])
+          fail($sformatf("event %0d waits for output bin %0d of %0d", number, data, expected_count[output_set]));
+        while (output_count <= int'(data))
+          @(core_tick);
+        waited_line  = int'(data);
+        read_at_once = 1'b1;
+      end
+      4'd6: begin
+        axi_reset_request    = 1'b1;
+        read_after_axi_reset = 1'b1;
+        $display("event %0d: AXI reset from input bin %0d on, with %0d output bins taken", number, word[79:56],
+                 output_count);
+      end
       default: fail($sformatf("event %0d has unknown kind %0d", number, kind));
     endcase
+    if (kind != 4'd5)
+      read_at_once = 1'b0;
   endtask
 
   task automatic run_events(input int set, input int line);
@@ -1455,6 +1541,65 @@
   endtask
 
   // ==========================================================================
+  // Run: saturation flag
+  // ==========================================================================
+
+  // The case runs to bin 300 of its last symbol, where the core reset is
+  // applied with the flag set and both streams transferring. The case then
+  // runs again in full, and its opening STATUS read is the first access
+  // after the reset.
+  task automatic run_saturation_flag();
+    int     last_first;
+    int     reset_line;
+    longint taken_cycle;
+
+    cycle_limit = 40 * longint'(stimulus_count[0] + stimulus_count[1] + expected_count[1]) + 200000;
+    last_first  = segment_first[0][segment_count[0] - 1];
+    reset_line  = last_first + 300;
+    for (int number = 0; number < event_count[0]; number++)
+      if (events[0][number][79:56] > last_first && events[0][number][79:56] < stimulus_count[0])
+        fail("case saturation_flag has events inside its last symbol");
+    if (events[1][0][79:56] != 0 || events[1][0][55:52] != 4'd2)
+      fail("case saturation_flag does not open with a read");
+
+    output_mode = MODE_BURST;
+    reset_block();
+    fork
+      drive_lines(0, 0, stimulus_count[0], MODE_BURST);
+      begin
+        while (input_accepted_line < reset_line)
+          @(core_tick);
+        wait_for_stream_traffic("core reset");
+        core_rst_n        = 1'b0;
+        input_skip_events = 1'b1;
+        $display("core reset with input bin %0d (%s) offered and %0d output bins taken", input_line,
+                 describe(stimulus[0][input_line]), output_count);
+        @(core_tick);
+        @(negedge core_clk);
+        output_set   = 1;
+        output_count = 0;
+        repeat (3) @(core_tick);
+        @(negedge core_clk);
+        core_rst_n = 1'b1;
+        shadow_reset();
+
+        // first access after the reset
+        do
+          @(axi_tick);
+        while (edge_core_rst_n !== 1'b1 || edge_axi_rst_n !== 1'b1);
+        read_event_now(1, 0, 1'b1, taken_cycle);
+        event_pointer[1] = 1;
+        $display("event 0: read of %03h taken at core cycle %0d, at the second edge after the core reset",
+                 events[1][0][43:32], taken_cycle);
+      end
+    join
+
+    input_skip_events = 1'b0;
+    drive_lines(1, 0, stimulus_count[1], MODE_BURST);
+    finish_run();
+  endtask
+
+  // ==========================================================================
   // Run: registers
   // ==========================================================================
 
@@ -1972,6 +2117,9 @@
     axi_reset_seen       = 1'b0;
     axi_slave_reset_seen = 1'b0;
     core_reset_seen      = 1'b0;
+    read_at_once         = 1'b0;
+    read_after_axi_reset = 1'b0;
+    waited_line          = 0;
     stimulus_count[0]    = 0;
     stimulus_count[1]    = 0;
     expected_count[0]    = 0;
@@ -2005,6 +2153,10 @@
         case_name[0] = "short";
         case_name[1] = "resume";
       end
+      "saturation_flag": begin
+        case_name[0] = "saturation_flag";
+        case_name[1] = "saturation_flag";
+      end
       "registers":       case_name[0] = "";
       "reconfig",
       "collide",
@@ -2025,6 +2177,7 @@
       "core_reset":      run_core_reset();
       "axi_reset":       run_axi_reset();
       "midsymbol_reset": run_midsymbol_reset();
+      "saturation_flag": run_saturation_flag();
       "registers":       run_registers();
       "cell_ids":        run_held_symbol();
       default:           run_case(MODE_BURST, MODE_BURST);
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -46,6 +46,12 @@
 equal to the number of stimulus lines means after the last bin. The kinds are
 listed below.
 
+Reads of STATUS bit 4, ``cancel_saturated``, are placed only where the
+interface specification fixes the flag, which is before a clipping pair's
+last bin or after a wait for its clipped bins. The reference model refuses a STATUS
+read elsewhere, and the generator takes the bins to wait for from a run of
+the case without its reads and waits.
+
 .. list-table:: Event kinds
    :header-rows: 1
    :widths: 10 90
@@ -61,6 +67,13 @@
        ``core_clk`` cycles before bin ``i`` is presented
    * - 4
      - ``strobe_slot`` pulse, likewise
+   * - 5
+     - wait until output bin ``data``, counted from 0, has been transferred.
+       A read that follows is presented at once.
+   * - 6
+     - AXI reset pulse of two ``axi_clk`` cycles, while the input goes on.
+       The next event must be a read, which is taken at the second
+       ``axi_clk`` edge that samples both resets high.
 
 2 Cases
 =======
@@ -88,7 +101,7 @@
      - two slots with cells 101 and 231, ``strobe_frame`` before the first
        symbol 0 and ``strobe_slot`` before every symbol 0
      - 17136
-     - 75
+     - 76
      - 17136
      - 4
    * - ``short``
@@ -109,7 +122,8 @@
      - 10404
      - 3
    * - ``collide``
-     - cells 101 and 107, whose tones collide, symbols 0 to 2
+     - cells 102 and 108, whose tones collide, with ``freq_offset`` 0,
+       symbols 0 to 2
      - 1836
      - 74
      - 1836
@@ -125,9 +139,18 @@
      - near full-scale bins, ``tap_step`` 0 and a large kernel, so that
        ``G`` and ``Y - E`` saturate both ways, symbols 0 to 2
      - 1836
-     - 74
+     - 75
      - 1836
      - 1
+   * - ``saturation_flag``
+     - bins and configuration as ``saturation``, symbols 0 to 2 of slot 0
+       and 0 to 3 of slot 1, so that both pairs clip. STATUS is read before
+       and after each pair, around an AXI reset and around writes with
+       bit 4 clear and set.
+     - 4284
+     - 92
+     - 4284
+     - 2
    * - ``resume``
      - starts at bin 300 of symbol 1, runs to the end of that slot and
        through symbols 0 to 2 of the next, with ``strobe_frame`` before that
diff -ruN a/tests/unit/README.rst b/tests/unit/README.rst
--- a/tests/unit/README.rst
+++ b/tests/unit/README.rst
@@ -77,3 +77,18 @@
 and a second run with ``+corrupt_output``, which flips one bit of the first
 expected bin, reports the mismatch. The bench also runs in four-state
 simulation, where its check for unknown control outputs has effect.
+
+4 Saturation flag
+=================
+
+``status_tb.sv`` runs the register slave alone and drives ``cancel_clipped``
+and ``tag_error_set`` directly. It checks that a clip sets STATUS bit 4, that
+a STATUS write with bit 4 clear leaves it and one with bit 4 set clears it,
+that an AXI reset keeps it and that a core reset clears it. It then finds the
+``core_clk`` edge that applies a STATUS write, from the slave's own write
+decode, and clips at every edge from three before that edge to three after
+it while the write clears bits 3 and 4. A clip at the write's own edge must
+leave both bits set, and only an earlier clip may be cleared. Every write
+must be applied at the same edge after its start, so the clip at offset 0
+meets it exactly. ``run_status.sh`` builds the bench in Verilator from
+``status.f`` under ``build/unit/status`` and runs it. It takes a few seconds.
diff -ruN a/tests/unit/run_status.sh b/tests/unit/run_status.sh
--- a/tests/unit/run_status.sh
+++ b/tests/unit/run_status.sh
@@ -0,0 +1,25 @@
+#!/bin/sh
+# ============================================================================
+# run_status.sh
+# Builds and runs the saturation flag unit testbench
+# ============================================================================
+set -eu
+
+cd "$(dirname "$0")/../.."
+work="build/unit/status"
+mkdir -p "$work"
+
+# Build
+verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
+    --top-module status_tb -f tests/unit/status.f \
+    -Mdir "$work/obj" -o status_tb > "$work/build.log" 2>&1 || {
+    tail -20 "$work/build.log"
+    echo "status: build failed"
+    exit 1
+}
+
+# Run
+"$work/obj/status_tb" > "$work/run.log" 2>&1 || true
+grep -E '^(STATUS write|clip and|BENCH)' "$work/run.log"
+grep -q '^BENCH PASS$' "$work/run.log" || { echo "status: bench failed"; exit 1; }
+echo "status: pass"
diff -ruN a/tests/unit/status.f b/tests/unit/status.f
--- a/tests/unit/status.f
+++ b/tests/unit/status.f
@@ -0,0 +1,2 @@
+rtl/cic_regs.v
+tests/unit/status_tb.sv
diff -ruN a/tests/unit/status_tb.sv b/tests/unit/status_tb.sv
--- a/tests/unit/status_tb.sv
+++ b/tests/unit/status_tb.sv
@@ -0,0 +1,325 @@
+// ============================================================================
+// status_tb.sv
+// Unit testbench of the saturation flag in the register slave
+// ============================================================================
+
+`timescale 1ns / 1ps
+
+module status_tb;
+
+  // ==========================================================================
+  // Constants
+  // ==========================================================================
+
+  localparam logic [11:0] STATUS = 12'h01C;
+
+  localparam logic [1:0] OKAY = 2'b00;
+
+  localparam int TAG_ERROR = 3;
+  localparam int SATURATED = 4;
+
+  // Clip cycles tried on either side of the cycle that applies the write
+  localparam int SPREAD = 3;
+
+  // ==========================================================================
+  // Clocks, one process so that the rising edges coincide
+  // ==========================================================================
+
+  logic   clk     = 1'b0;
+  logic   axi_clk = 1'b0;
+  longint cycle   = 0;
+
+  initial begin
+    forever begin
+      #0.5;
+      clk     = 1'b1;
+      axi_clk = ~axi_clk;
+      cycle   = cycle + 1;
+      #0.5;
+      clk = 1'b0;
+    end
+  end
+
+  // ==========================================================================
+  // Design
+  // ==========================================================================
+
+  logic        core_rst_n        = 1'b0;
+  logic        axi_rst_n         = 1'b0;
+  logic        reset             = 1'b1;
+  logic        s_axi_awvalid     = 1'b0;
+  logic        s_axi_awready;
+  logic [11:0] s_axi_awaddr      = '0;
+  logic        s_axi_wvalid      = 1'b0;
+  logic        s_axi_wready;
+  logic [31:0] s_axi_wdata       = '0;
+  logic [3:0]  s_axi_wstrb       = '0;
+  logic        s_axi_bvalid;
+  logic        s_axi_bready      = 1'b1;
+  logic [1:0]  s_axi_bresp;
+  logic        s_axi_arvalid     = 1'b0;
+  logic        s_axi_arready;
+  logic [11:0] s_axi_araddr      = '0;
+  logic        s_axi_rvalid;
+  logic        s_axi_rready      = 1'b1;
+  logic [31:0] s_axi_rdata;
+  logic [1:0]  s_axi_rresp;
+  logic        tag_error_set     = 1'b0;
+  logic        cancel_clipped    = 1'b0;
+
+  logic        frame_strobe;
+  logic        slot_strobe;
+  logic [1:0]  cell_enable;
+  logic [8:0]  cell0_id;
+  logic [8:0]  cell1_id;
+  logic [3:0]  pair0_symbol;
+  logic [3:0]  pair1_symbol;
+  logic [15:0] tap_step;
+  logic [15:0] rot_step;
+  logic [4:0]  freq_offset;
+  logic [2:0]  avg_shift;
+  logic [1:0]  pending_cell_enable;
+  logic [3:0]  pending_pair0_symbol;
+  logic [3:0]  pending_pair1_symbol;
+  logic        commit_pending;
+  logic        kernel_write;
+  logic [5:0]  kernel_write_address;
+  logic [23:0] kernel_write_data;
+  logic        kernel_copy;
+  logic [5:0]  kernel_read_address;
+
+  // The core reset register of the top level
+  always @(posedge clk)
+    reset <= ~core_rst_n;
+
+  cic_regs u_regs (
+    .axi_clk              (axi_clk),
+    .axi_rst_n            (axi_rst_n),
+    .clk                  (clk),
+    .reset                (reset),
+    .core_rst_n           (core_rst_n),
+    .s_axi_awvalid        (s_axi_awvalid),
+    .s_axi_awready        (s_axi_awready),
+    .s_axi_awaddr         (s_axi_awaddr),
+    .s_axi_wvalid         (s_axi_wvalid),
+    .s_axi_wready         (s_axi_wready),
+    .s_axi_wdata          (s_axi_wdata),
+    .s_axi_wstrb          (s_axi_wstrb),
+    .s_axi_bvalid         (s_axi_bvalid),
+    .s_axi_bready         (s_axi_bready),
+    .s_axi_bresp          (s_axi_bresp),
+    .s_axi_arvalid        (s_axi_arvalid),
+    .s_axi_arready        (s_axi_arready),
+    .s_axi_araddr         (s_axi_araddr),
+    .s_axi_rvalid         (s_axi_rvalid),
+    .s_axi_rready         (s_axi_rready),
+    .s_axi_rdata          (s_axi_rdata),
+    .s_axi_rresp          (s_axi_rresp),
+    .strobe_frame         (1'b0),
+    .strobe_slot          (1'b0),
+    .frame_strobe         (frame_strobe),
+    .slot_strobe          (slot_strobe),
+    .cell_enable          (cell_enable),
+    .cell0_id             (cell0_id),
+    .cell1_id             (cell1_id),
+    .pair0_symbol         (pair0_symbol),
+    .pair1_symbol         (pair1_symbol),
+    .tap_step             (tap_step),
+    .rot_step             (rot_step),
+    .freq_offset          (freq_offset),
+    .avg_shift            (avg_shift),
+    .pending_cell_enable  (pending_cell_enable),
+    .pending_pair0_symbol (pending_pair0_symbol),
+    .pending_pair1_symbol (pending_pair1_symbol),
+    .commit_pending       (commit_pending),
+    .config_copy          (1'b0),
+    .kernel_write         (kernel_write),
+    .kernel_write_address (kernel_write_address),
+    .kernel_write_data    (kernel_write_data),
+    .kernel_copy          (kernel_copy),
+    .kernel_read_address  (kernel_read_address),
+    .kernel_read_data     (24'd0),
+    .framed               (1'b0),
+    .slot_number          (5'd0),
+    .tag_error_set        (tag_error_set),
+    .strobe_missed_set    (1'b0),
+    .cancel_clipped       (cancel_clipped)
+  );
+
+  // ==========================================================================
+  // Checking
+  // ==========================================================================
+
+  int errors = 0;
+
+  task automatic fail(input string message);
+    errors++;
+    if (errors <= 20)
+      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
+  endtask
+
+  // Everything is driven and sampled at falling edges of clk. The AXI side
+  // steps to the falling edge after each rising edge of axi_clk.
+  task automatic axi_step();
+    @(posedge axi_clk);
+    @(negedge clk);
+  endtask
+
+  // ==========================================================================
+  // AXI4-Lite master
+  // ==========================================================================
+
+  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
+    bit address_done = 0;
+    bit data_done    = 0;
+    s_axi_awvalid = 1'b1;
+    s_axi_awaddr  = address;
+    s_axi_wvalid  = 1'b1;
+    s_axi_wdata   = data;
+    s_axi_wstrb   = 4'hF;
+    while (!(address_done && data_done)) begin
+      if (s_axi_awvalid && s_axi_awready) address_done = 1;
+      if (s_axi_wvalid && s_axi_wready) data_done = 1;
+      axi_step();
+      if (address_done) s_axi_awvalid = 1'b0;
+      if (data_done) s_axi_wvalid = 1'b0;
+    end
+    while (!s_axi_bvalid) axi_step();
+    if (s_axi_bresp !== OKAY)
+      fail($sformatf("write %h to STATUS answered %0d", data, s_axi_bresp));
+    axi_step();
+  endtask
+
+  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
+    s_axi_arvalid = 1'b1;
+    s_axi_araddr  = address;
+    while (!s_axi_arready) axi_step();
+    axi_step();
+    s_axi_arvalid = 1'b0;
+    while (!s_axi_rvalid) axi_step();
+    data = s_axi_rdata;
+    if (s_axi_rresp !== OKAY)
+      fail("read of STATUS answered with an error");
+    axi_step();
+  endtask
+
+  task automatic check_status(input bit saturated, input bit tag_error, input string where);
+    logic [31:0] data;
+    logic [31:0] expected;
+    axi_read(STATUS, data);
+    expected = 32'd0;
+    expected[SATURATED] = saturated;
+    expected[TAG_ERROR] = tag_error;
+    if (data !== expected)
+      fail($sformatf("%s: STATUS %h, expected %h", where, data, expected));
+  endtask
+
+  // ==========================================================================
+  // Clip pulses and the write-back cycle
+  // ==========================================================================
+
+  // cancel_clipped and tag_error_set rise for the one clk cycle that ends at
+  // edge pulse_edge. The request decode is watched for the cycle in which a
+  // STATUS write is applied, the only thing the bench takes from inside.
+  longint pulse_edge   = -1;
+  longint applied_edge = -1;
+
+  always @(negedge clk) begin
+    cancel_clipped = (cycle + 1 == pulse_edge);
+    tag_error_set  = (cycle + 1 == pulse_edge);
+    if (u_regs.status_write === 1'b1)
+      applied_edge = cycle + 1;
+  end
+
+  // Writes STATUS with bits 3 and 4 set and clips offset cycles after the
+  // edge planned to apply it. The write must be applied at that edge.
+  task automatic clip_beside_clear(input int offset, input longint apply_delay);
+    longint planned;
+    axi_step();
+    planned      = cycle + apply_delay;
+    pulse_edge   = planned + offset;
+    applied_edge = -1;
+    axi_write(STATUS, 32'h0000_0018);
+    pulse_edge = -1;
+    if (applied_edge != planned)
+      fail($sformatf("clip offset %0d: write applied at edge %0d, planned for %0d", offset, applied_edge, planned));
+    else if (offset == 0)
+      $display("clip and clearing write at the same edge %0d", planned);
+  endtask
+
+  // ==========================================================================
+  // Sequence
+  // ==========================================================================
+
+  longint apply_delay;
+  bit     flag;
+
+  initial begin
+    repeat (8) @(negedge clk);
+    core_rst_n = 1'b1;
+    axi_rst_n  = 1'b1;
+    repeat (8) @(negedge clk);
+    check_status(0, 0, "after reset");
+
+    // Set by a clip, kept by a write with bit 4 clear, cleared by one with
+    // bit 4 set
+    pulse_edge = cycle + 2;
+    repeat (4) @(negedge clk);
+    check_status(1, 1, "after a clip");
+    axi_step();
+    axi_write(STATUS, 32'hFFFF_FFEF);
+    check_status(1, 0, "after a write with bit 4 clear");
+    axi_step();
+    axi_write(STATUS, 32'h0000_0010);
+    check_status(0, 0, "after a write with bit 4 set");
+
+    // The edge that applies a STATUS write, counted from the edge before the
+    // write is presented
+    axi_step();
+    apply_delay = cycle;
+    applied_edge = -1;
+    axi_write(STATUS, 32'h0000_0010);
+    apply_delay = applied_edge - apply_delay;
+    $display("STATUS write applied %0d cycles after it was presented", apply_delay);
+    if (applied_edge < 0 || apply_delay <= SPREAD + 1)
+      fail("no edge far enough from the write's start applied it");
+
+    // Clips before, in and after the cycle of a clearing write. Each
+    // survives unless it comes before that cycle, and the write's cycle
+    // must be the planned one for every try.
+    for (int offset = -SPREAD; offset <= SPREAD; offset++) begin
+      clip_beside_clear(offset, apply_delay);
+      flag = (offset >= 0);
+      check_status(flag, flag, $sformatf("clip %0d cycles from the clearing write", offset));
+    end
+
+    // AXI reset alone keeps the flag, the core reset clears it
+    pulse_edge = cycle + 2;
+    repeat (4) @(negedge clk);
+    axi_rst_n = 1'b0;
+    repeat (6) @(negedge clk);
+    axi_rst_n = 1'b1;
+    repeat (6) @(negedge clk);
+    check_status(1, 1, "after an AXI reset");
+    core_rst_n = 1'b0;
+    repeat (6) @(negedge clk);
+    core_rst_n = 1'b1;
+    repeat (6) @(negedge clk);
+    check_status(0, 0, "after a core reset");
+
+    repeat (20) @(negedge clk);
+    if (errors == 0)
+      $display("BENCH PASS");
+    else
+      $display("BENCH FAIL with %0d errors", errors);
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #100us;
+    $display("BENCH FAIL: watchdog");
+    $finish;
+  end
+
+endmodule
