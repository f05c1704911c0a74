diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -27,11 +27,14 @@
      - Purpose
    * - ``CancellerModel``
      - block seen from its ports: ``write``, ``read``, ``strobe_frame``,
-       ``strobe_slot``, ``push`` (one accepted bin) and ``output_left`` (a
-       wait for an output bin); ``output`` holds the bins that have left,
-       ``pairs`` the intermediates of every cancelled pair and
-       ``clipped_lines`` the first and last clipped output bin of each
-       clipping pair
+       ``strobe_slot``, ``push`` (one accepted bin), ``output_left`` (a
+       wait for an output bin), ``hold_output`` and ``release_output`` (a
+       bin held by ``out_ready``) and ``poll_pair_done``; ``output`` holds
+       the bins that have left, ``pairs`` the intermediates of every
+       cancelled pair, ``clipped_lines`` the first and last clipped output
+       bin of each clipping pair, ``pair_lines`` the first and last output
+       bin of each cancelled pair and ``emitted_at`` the number of input
+       bins taken when each output bin was due
    * - ``run_case``
      - runs a stimulus and an event list and fills in the expected responses
        and read data
@@ -228,6 +231,14 @@
        before every clipped bin of such a pair has left makes the flag
        unknown until a later pair is seen to clip. A STATUS read where the
        flag is unknown is refused.
+   * - ``pair_done``
+     - The flag is known to be set once the last bin of a cancelled pair has
+       left, and known to be clear after a clear or reset while every such
+       pair since has its last input bin still to come or its last bin held.
+       A clear while such a pair may have left makes the flag unknown until
+       a later pair is seen to leave. A STATUS read where the flag is
+       unknown carries bit 32 of its value, which marks bit 5 as open in the
+       case file.
    * - Response rounding
      - The responses of section 3.10 are rounded by 10 bits, not 11. Since
        an on-bin tone is observed in its own bin only, the response gain is
diff -ruN a/model/cic_model.py b/model/cic_model.py
--- a/model/cic_model.py
+++ b/model/cic_model.py
@@ -45,6 +45,10 @@
 ADDRESS_KERNEL = 0x400
 KERNEL_WORDS = 64
 STATUS_SATURATED = 0x10
+STATUS_PAIR_DONE = 0x20
+
+# Marks a read whose pair_done bit the ports leave open, above the 32 data bits
+PAIR_DONE_OPEN = 1 << 32
 
 # Event kinds of the case files
 EVENT_WRITE = 1
@@ -53,6 +57,11 @@
 EVENT_SLOT = 4
 EVENT_WAIT = 5
 EVENT_AXI_RESET = 6
+EVENT_HOLD = 7
+EVENT_RELEASE = 8
+EVENT_POLL = 9
+EVENT_DELAY = 10
+EVENT_CUT = 11
 
 SENTINEL = "f" * 20
 
@@ -478,6 +487,9 @@
         self.output = []
         self.pairs = []
         self.clipped_lines = []
+        self.pair_lines = []
+        self.emitted_at = []
+        self.pushed = 0
         self.core_reset()
 
     def core_reset(self):
@@ -504,6 +516,13 @@
         self.clipping = []
         self.lines_left = len(self.output)
 
+        # pair_done likewise. A cancelled pair stays listed, as its last
+        # output line, until that line is known to have left. A line held by
+        # out_ready is known not to have left.
+        self.pair_done = False
+        self.done_lines = []
+        self.held_line = None
+
     # register interface
 
     def write(self, address, data, strobes=0xF):
@@ -529,6 +548,12 @@
                 # A listed pair can still clip before or after the clear.
                 self.saturated = None if self.clipping else False
                 self.clipping = []
+            if data & STATUS_PAIR_DONE:
+                # A pair that may have left can set the flag before or after
+                # the clear. A held pair sets it later.
+                unsure = [line for line in self.done_lines if self._may_have_left(line)]
+                self.pair_done = None if unsure else False
+                self.done_lines = [line for line in self.done_lines if not self._may_have_left(line)]
             return OKAY
         return SLVERR
 
@@ -539,12 +564,14 @@
         if address == ADDRESS_COMMIT:
             return OKAY, int(self.commit_pending)
         if address == ADDRESS_STATUS:
-            return OKAY, self.status()
+            open_flag = PAIR_DONE_OPEN if self.pair_done_state() is None else 0
+            return OKAY, self.status() | open_flag
         return SLVERR, 0
 
     def status(self):
         return (int(self.commit_pending) | int(self.framed) << 1 | int(self.slot_strobe_missed) << 2
-                | int(self.tag_error) << 3 | int(self.saturation() is True) << 4 | self.slot << 8)
+                | int(self.tag_error) << 3 | int(self.saturation() is True) << 4
+                | int(self.pair_done_state() is True) << 5 | self.slot << 8)
 
     def saturation(self):
         """Return cancel_saturated, or None where the ports leave it open."""
@@ -556,11 +583,56 @@
         """Record that output line `line` and all before it have left."""
         if line >= len(self.output):
             raise ValueError("output line %d waited for, but only %d lines are due" % (line, len(self.output)))
+        if self.held_line is not None and line >= self.held_line:
+            raise ValueError("output line %d waited for behind held line %d" % (line, self.held_line))
         self.lines_left = max(self.lines_left, line + 1)
         for first, last in self.clipping:
             if first < self.lines_left:
                 self.saturated = True
         self.clipping = [(first, last) for first, last in self.clipping if last >= self.lines_left]
+        if any(last < self.lines_left for last in self.done_lines):
+            self.pair_done = True
+        self.done_lines = [last for last in self.done_lines if last >= self.lines_left]
+
+    def _may_have_left(self, line):
+        return self.held_line is None or line < self.held_line
+
+    def pair_done_state(self):
+        """Return pair_done, or None where the ports leave it open."""
+        if self.pair_done is True:
+            return True
+        if any(self._may_have_left(line) for line in self.done_lines):
+            return None
+        return self.pair_done
+
+    def hold_output(self, line):
+        """Record that out_ready holds output line `line` until release_output."""
+        if self.held_line is not None:
+            raise ValueError("output line %d held while line %d is held" % (line, self.held_line))
+        if line < self.lines_left or line >= len(self.output):
+            raise ValueError("output line %d cannot be held: %d have left, %d are due" % (
+                line, self.lines_left, len(self.output)))
+        if line > 0:
+            self.output_left(line - 1)
+        self.held_line = line
+
+    def release_output(self):
+        if self.held_line is None:
+            raise ValueError("output released with no line held")
+        line = self.held_line
+        self.held_line = None
+        self.output_left(line)
+        return line
+
+    def poll_pair_done(self, line):
+        """Record a poll of STATUS that ends once pair_done reads set.
+
+        `line` is the last output line of the pair polled for. The flag must
+        be known clear but for that pair, so that only it can end the poll.
+        """
+        if self.pair_done is not False or self.done_lines != [line]:
+            raise ValueError("poll for output line %d, where other pairs can set pair_done" % line)
+        self.output_left(line)
 
     def strobe_frame(self):
         self.frame_armed = True
@@ -571,6 +643,7 @@
     # input stream
 
     def push(self, symbol, bin_index, data):
+        self.pushed += 1
         if self.discarding:
             if bin_index != 0:
                 return
@@ -663,6 +736,8 @@
             if lines:
                 self.clipping.append((lines[0], lines[-1]))
                 self.clipped_lines.append((lines[0], lines[-1]))
+            self.pair_lines.append((start, len(self.output) - 1))
+            self.done_lines.append(len(self.output) - 1)
 
     def _break_symbol(self):
         self.tag_error = True
@@ -680,6 +755,7 @@
     def _emit(self, number, bins):
         for bin_index, values in enumerate(bins):
             self.output.append((number, bin_index, pack_bin(values)))
+            self.emitted_at.append(self.pushed)
 
 
 # ----------------------------------------------------------------------------
@@ -708,6 +784,17 @@
                     raise ValueError("STATUS read at event index %d, where cancel_saturated is open" % index)
                 response, value = model.read(address)
                 resolved.append((index, kind, response, address, value))
+            elif kind == EVENT_HOLD:
+                model.hold_output(data)
+                resolved.append((index, kind, OKAY, 0, data))
+            elif kind == EVENT_RELEASE:
+                model.release_output()
+                resolved.append((index, kind, OKAY, 0, 0))
+            elif kind == EVENT_POLL:
+                model.poll_pair_done(data)
+                resolved.append((index, kind, OKAY, 0, data))
+            elif kind in (EVENT_DELAY, EVENT_CUT):
+                resolved.append((index, kind, OKAY, 0, data))
             elif kind == EVENT_FRAME:
                 model.strobe_frame()
                 resolved.append((index, kind, OKAY, 0, 0))
@@ -731,7 +818,8 @@
 
 
 def event_word(index, kind, response, address, data):
-    return (index << 56) | (kind << 52) | (response << 50) | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF)
+    return ((index << 56) | (kind << 52) | (response << 50) | (int(bool(data & PAIR_DONE_OPEN)) << 44)
+            | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF))
 
 
 def write_hex(path, words):
@@ -760,7 +848,7 @@
 
 def decode_events(words):
     return [((word >> 56) & 0xFFFFFF, (word >> 52) & 0xF, (word >> 50) & 3,
-             (word >> 32) & 0xFFF, word & 0xFFFFFFFF) for word in words]
+             (word >> 32) & 0xFFF, (word & 0xFFFFFFFF) | ((word >> 44) & 1) * PAIR_DONE_OPEN) for word in words]
 
 
 # ----------------------------------------------------------------------------
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,6 +8,7 @@
 import math
 import os
 import sys
+from dataclasses import replace
 
 import numpy as np
 
@@ -108,6 +109,21 @@
     def axi_reset(self, index=None):
         self.events.append((self.index if index is None else index, model.EVENT_AXI_RESET, 0, 0))
 
+    def hold(self, place, pair=0, index=None):
+        self.events.append((self.index if index is None else index, model.EVENT_HOLD, 0, (place, pair)))
+
+    def release(self, index=None):
+        self.events.append((self.index if index is None else index, model.EVENT_RELEASE, 0, 0))
+
+    def poll(self, place, pair=0, index=None):
+        self.events.append((self.index if index is None else index, model.EVENT_POLL, 0, (place, pair)))
+
+    def delay(self, cycles, index=None):
+        self.events.append((self.index if index is None else index, model.EVENT_DELAY, 0, cycles))
+
+    def cut(self, mode, index=None):
+        self.events.append((self.index if index is None else index, model.EVENT_CUT, 0, mode))
+
     def configure(self, config, index=None, commit=True):
         for address, data in physics.configuration_writes(config):
             self.write(address, data, index)
@@ -141,24 +157,40 @@
 FIRST_CLIPPED = "first clipped"
 LAST_CLIPPED = "last clipped"
 LAST_LINE = "last line"
+PAIR_LAST = "pair last"
+EMITTED = "emitted"
+
+# Core reset points of the pair_done run
+CUT_CANCELLATION = 0
+CUT_HELD = 1
+
+# Event kinds that change the output
+PLAIN_KINDS = (model.EVENT_WRITE, model.EVENT_FRAME, model.EVENT_SLOT, model.EVENT_AXI_RESET)
+PLACED_KINDS = (model.EVENT_WAIT, model.EVENT_HOLD, model.EVENT_POLL)
 
 
 def resolve_waits(case):
-    """Give every wait its output line.
+    """Give every wait, hold and poll its output line.
 
-    The lines come from a run of the case without its reads and waits, which
-    change no output. LAST_LINE is the last output line of the whole case.
+    The lines come from a run of the case with only the events that change
+    the output. LAST_LINE is the last output line of the whole case,
+    PAIR_LAST the last line of a cancelled pair, and EMITTED the last line
+    that the bins before the event's index release.
     """
-    if not any(event[1] == model.EVENT_WAIT for event in case.events):
+    if not any(event[1] in PLACED_KINDS for event in case.events):
         return case.events
-    plain = [event for event in case.events if event[1] not in (model.EVENT_READ, model.EVENT_WAIT)]
+    plain = [event for event in case.events if event[1] in PLAIN_KINDS]
     result, output, _ = model.run_case(case.stimulus, plain)
     events = []
     for index, kind, address, data in case.events:
-        if kind == model.EVENT_WAIT:
+        if kind in PLACED_KINDS:
             place, pair = data
             if place == LAST_LINE:
                 data = len(output) - 1
+            elif place == PAIR_LAST:
+                data = result.pair_lines[pair][1]
+            elif place == EMITTED:
+                data = sum(1 for emitted in result.emitted_at if emitted <= index) - 1
             else:
                 first, last = result.clipped_lines[pair]
                 data = first if place == FIRST_CLIPPED else last
@@ -392,6 +424,126 @@
     return case, 2
 
 
+def add_broken_symbol(case, carrier, slot, nr_symbol, jump_after):
+    """A symbol whose bins skip ten after bin jump_after, so it is dropped."""
+    data, crs = carrier.symbol(slot, nr_symbol)
+    lines = physics.symbol_stimulus(nr_symbol, data + crs)
+    case.stimulus.extend(lines[:jump_after + 1] + lines[jump_after + 11:])
+
+
+def case_pair_done():
+    cells = ((101, 2000.0), (231, 1000.0))
+    carrier = Carrier(1010, cells, 11)
+    random = np.random.default_rng(1011)
+    config = carrier_config(cells)
+    saturating = saturating_config()
+    status = model.ADDRESS_STATUS
+    done = model.STATUS_PAIR_DONE
+    case = CaseBuilder()
+    case.read(status)
+    case.configure(config)
+
+    # pair before framing
+    case.add_slot(carrier, 0, range(2))
+    case.wait_for_output(EMITTED)
+    case.read(status)
+
+    # first cancelled pair, clear while its last bin is held, set once it
+    # has left, and kept by a write with bit 5 clear
+    case.strobe_frame()
+    case.strobe_slot()
+    case.add_slot(carrier, 0, range(2))
+    case.read(status, case.index - 1)
+    case.hold(PAIR_LAST, 0)
+    case.read(status)
+    case.release()
+    case.read(status)
+    case.write(status, 0xFFFF_FFFF & ~done)
+    case.read(status)
+
+    # second pair, where the first two passes of the run apply a core reset
+    case.add_slot(carrier, 0, (8, 9))
+    case.read(status, case.index - 1)
+    case.cut(CUT_CANCELLATION)
+    case.hold(PAIR_LAST, 1)
+    case.read(status)
+    case.delay(4000)
+    case.read(status)
+    case.cut(CUT_HELD)
+    case.release()
+    case.read(status)
+    case.write(status, done)
+    case.read(status)
+
+    # third pair sets the flag again after long back pressure
+    case.strobe_slot()
+    case.add_slot(carrier, 1, range(2))
+    case.read(status, case.index - 1)
+    case.hold(PAIR_LAST, 2)
+    case.read(status)
+    case.delay(5000)
+    case.read(status)
+    case.release()
+    case.read(status)
+    case.write(status, done)
+    case.read(status)
+
+    # no cell enabled, then enabled again from the next pair
+    case.write(model.ADDRESS_CONTROL, model.register_value(replace(config, cell_enable=0), model.ADDRESS_CONTROL))
+    case.write(model.ADDRESS_COMMIT, 1)
+    case.strobe_slot()
+    start = case.index
+    case.add_slot(carrier, 2, range(2))
+    case.write(model.ADDRESS_CONTROL, model.register_value(config, model.ADDRESS_CONTROL), start + 50)
+    case.write(model.ADDRESS_COMMIT, 1, start + 50)
+    case.wait_for_output(EMITTED)
+    case.read(status)
+
+    # second half dropped by a tag error
+    case.add_symbol(carrier, 2, 8)
+    add_broken_symbol(case, carrier, 2, 9, 300)
+    case.wait_for_output(EMITTED)
+    case.read(status)
+    case.write(status, 0x8)
+
+    # first half followed by a symbol that is not its second half
+    case.strobe_slot()
+    case.add_symbol(carrier, 3, 0)
+    case.add_symbol(carrier, 3, 2)
+    case.wait_for_output(EMITTED)
+    case.read(status)
+
+    # saturation of one pair as firmware reads it, a clipping pair and then
+    # a clean one
+    case.configure(saturating)
+    case.strobe_slot()
+    case.write(status, model.STATUS_SATURATED | done)
+    start = case.index
+    for nr_symbol in (0, 1):
+        add_saturating_symbol(case, random, saturating, 4, nr_symbol)
+    case.configure(config, start + 50)
+    case.poll(PAIR_LAST, 3)
+    case.read(status)
+    case.write(status, model.STATUS_SATURATED | done)
+    case.add_slot(carrier, 4, (8, 9))
+    case.poll(PAIR_LAST, 4)
+    case.read(status)
+
+    # AXI reset with the flag set, then a clear
+    case.axi_reset(case.index + 100)
+    case.read(status, case.index + 104)
+    case.add_symbol(carrier, 4, 10)
+    case.wait_for_output(EMITTED)
+    case.read(status)
+    case.write(status, done)
+    case.read(status)
+    case.events.sort(key=lambda event: event[0])
+
+    # The saturating symbols carry no CRS reference, so no suppression figure
+    case.reference = []
+    return case, 5
+
+
 def case_resume():
     cells = ((101, 2000.0), (231, 1000.0))
     carrier = Carrier(1008, cells, 11)
@@ -425,6 +577,7 @@
     "cell_ids": case_cell_ids,
     "saturation": case_saturation,
     "saturation_flag": case_saturation_flag,
+    "pair_done": case_pair_done,
     "resume": case_resume,
     "unframed": case_unframed,
 }
@@ -440,7 +593,7 @@
 
 
 def event_results(resolved, kind, address):
-    return [(index, response, data) for index, event_kind, response, event_address, data in resolved
+    return [(index, response, data & 0xFFFFFFFF) for index, event_kind, response, event_address, data in resolved
             if event_kind == kind and event_address == address]
 
 
@@ -478,6 +631,21 @@
            "cancel_saturated reads %s" % status)
 
 
+def check_pair_done(name, result, resolved):
+    reads = [data for _, kind, _, address, data in resolved
+             if kind == model.EVENT_READ and address == model.ADDRESS_STATUS]
+    expect(not any(data & model.PAIR_DONE_OPEN for data in reads), name, "a STATUS read where pair_done is open")
+    done = [int(bool(data & model.STATUS_PAIR_DONE)) for data in reads]
+    expected = [0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 1, 0, 0, 0, 0, 1, 1, 1, 1, 0]
+    expect(done == expected, name, "pair_done reads %s" % done)
+    expect(len(result.clipped_lines) == 1, name, "%d clipping pairs" % len(result.clipped_lines))
+    first, last = result.pair_lines[3]
+    expect(first <= result.clipped_lines[0][0] and result.clipped_lines[0][1] <= last, name,
+           "the clipping pair is not the fourth")
+    saturated = [int(bool(data & model.STATUS_SATURATED)) for data in reads]
+    expect(saturated[19:21] == [1, 0], name, "per-pair saturation reads %s" % saturated[19:21])
+
+
 def crs_suppression(case, output):
     """CRS power removed from each cancelled pair, in dB, in pair order."""
     symbols = []
@@ -519,6 +687,8 @@
         check_saturation(name, result.pairs[0])
     if name == "saturation_flag":
         check_saturation_flag(name, result, resolved)
+    if name == "pair_done":
+        check_pair_done(name, result, resolved)
     if name == "unframed":
         expect(output == case.stimulus, name, "the output differs from the input")
 
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -39,7 +39,8 @@
      - one output bin in output order, same layout
    * - ``events.hex``
      - [79:56] stimulus index, [55:52] kind, [51:50] expected response
-       (0 OKAY, 2 SLVERR), [49:44] zero, [43:32] byte address, [31:0] data
+       (0 OKAY, 2 SLVERR), [49:45] zero, [44] open, [43:32] byte address,
+       [31:0] data
 
 The events with index ``i`` are carried out in file order after every bin
 before ``i`` has been accepted and before bin ``i`` is presented. An index
@@ -50,7 +51,15 @@
 interface specification fixes the flag, which is before a clipping pair's
 last bin or after a wait for its clipped bins. The reference model refuses a STATUS
 read elsewhere, and the generator takes the bins to wait for from a run of
-the case without its reads and waits.
+the case with only the events that change the output.
+
+STATUS bit 5, ``pair_done``, is fixed clear until a cancelled pair's last
+bin has left and set once a wait, a release or a poll shows that it has
+left. Between the two, and after a clear that such a pair may have come
+before or after, the flag is open. The model then sets bit 44 of the read,
+and the testbench leaves bit 5 of the read data out of the comparison. The
+pair_done case has no open read, and the cases of earlier releases keep
+their reads where they were.
 
 .. list-table:: Event kinds
    :header-rows: 1
@@ -74,6 +83,22 @@
      - AXI reset pulse of two ``axi_clk`` cycles, while the input goes on.
        The next event must be a read, which is taken at the second
        ``axi_clk`` edge that samples both resets high.
+   * - 7
+     - hold ``out_ready`` low once output bin ``data`` is next, and go on
+       once that bin is offered
+   * - 8
+     - release the held bin. A read that follows at the same index is
+       presented so that its address handshake completes on the edge that
+       transfers the bin.
+   * - 9
+     - read STATUS until bit 5 is set, with the reads not compared. Output
+       bin ``data``, the last bin of the pair polled for, must have left
+       when the read that sees it returns.
+   * - 10
+     - wait ``data`` ``core_clk`` cycles
+   * - 11
+     - core reset point of mode ``data`` (0 in a pair's cancellation, 1 at a
+       held bin), used by the pair_done run and passed over elsewhere
 
 2 Cases
 =======
@@ -151,6 +176,16 @@
      - 92
      - 4284
      - 2
+   * - ``pair_done``
+     - cells 101 and 231 as ``short``. An unframed pair, three cancelled
+       pairs with the last bin held, a pair with no cell enabled, a pair
+       whose second half has a tag error, a first half followed by symbol 2,
+       then a clipping and a clean pair read as firmware would, and an AXI
+       reset. Section 9 of the testbench description gives the steps.
+     - 11618
+     - 272
+     - 11016
+     - 5
    * - ``resume``
      - starts at bin 300 of symbol 1, runs to the end of that slot and
        through symbols 0 to 2 of the next, with ``strobe_frame`` before that
