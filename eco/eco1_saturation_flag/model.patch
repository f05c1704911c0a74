diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -27,9 +27,11 @@
      - Purpose
    * - ``CancellerModel``
      - block seen from its ports: ``write``, ``read``, ``strobe_frame``,
-       ``strobe_slot`` and ``push`` (one accepted bin); ``output`` holds the
-       bins that have left and ``pairs`` the intermediates of every cancelled
-       pair
+       ``strobe_slot``, ``push`` (one accepted bin) and ``output_left`` (a
+       wait for an output bin); ``output`` holds the bins that have left,
+       ``pairs`` the intermediates of every cancelled pair and
+       ``clipped_lines`` the first and last clipped output bin of each
+       clipping pair
    * - ``run_case``
      - runs a stimulus and an event list and fills in the expected responses
        and read data
@@ -120,8 +122,8 @@
      - 9.1 and 10.4 dB
      - 15.9 and 15.1 dB
    * - ``collide``
-     - 6.3 dB
-     - 8.3 dB
+     - 5.9 dB
+     - 8.5 dB
 
 4 Physics check
 ===============
@@ -218,6 +220,14 @@
    * - Register decode
      - Address bits 1:0 are ignored. A COMMIT write with bit 0 clear is
        answered OKAY.
+   * - ``cancel_saturated``
+     - A bin clips when any difference of ``cancel`` lies outside the 16-bit
+       range. The flag is known to be set once the first clipped bin of a
+       pair has left, and known to be clear after a clear or reset only
+       until a clipping pair has taken its last bin. A clear that comes
+       before every clipped bin of such a pair has left makes the flag
+       unknown until a later pair is seen to clip. A STATUS read where the
+       flag is unknown is refused.
    * - Response rounding
      - The responses of section 3.10 are rounded by 10 bits, not 11. Since
        an on-bin tone is observed in its own bin only, the response gain is
diff -ruN a/model/cic_model.py b/model/cic_model.py
--- a/model/cic_model.py
+++ b/model/cic_model.py
@@ -44,12 +44,15 @@
 ADDRESS_STATUS = 0x01C
 ADDRESS_KERNEL = 0x400
 KERNEL_WORDS = 64
+STATUS_SATURATED = 0x10
 
 # Event kinds of the case files
 EVENT_WRITE = 1
 EVENT_READ = 2
 EVENT_FRAME = 3
 EVENT_SLOT = 4
+EVENT_WAIT = 5
+EVENT_AXI_RESET = 6
 
 SENTINEL = "f" * 20
 
@@ -414,6 +417,17 @@
             for index, values in enumerate(bins)]
 
 
+def clipped_bins(bins, interference):
+    """Flag the bins of which cancel() limits any component."""
+    e0, e1 = interference
+    flags = []
+    for index, values in enumerate(bins):
+        differences = (values[0] - e0[index][0], values[1] - e0[index][1],
+                       values[2] - e1[index][0], values[3] - e1[index][1])
+        flags.append(any(sat(difference, 16) != difference for difference in differences))
+    return flags
+
+
 def cancel_pair(config, slot, lte_symbol, first_average, history, halves):
     """Cancel one pair; return (outputs, averaged taps, record of the intermediates).
 
@@ -425,6 +439,7 @@
     regenerated = [regenerate(config, slot, lte_symbol, responses, half) for half in (0, 1)]
     interference = [resample(config, lte_symbol, regenerated[half], half) for half in (0, 1)]
     outputs = [cancel(halves[half], interference[half]) for half in (0, 1)]
+    clipped = [clipped_bins(halves[half], interference[half]) for half in (0, 1)]
     record = {
         "config": config,
         "slot": slot,
@@ -439,6 +454,7 @@
         "responses": responses,
         "regenerated": regenerated,
         "interference": interference,
+        "clipped": clipped,
     }
     return outputs, averaged, record
 
@@ -461,6 +477,7 @@
     def __init__(self):
         self.output = []
         self.pairs = []
+        self.clipped_lines = []
         self.core_reset()
 
     def core_reset(self):
@@ -480,6 +497,13 @@
         self.history = None
         self.first_average = True
 
+        # cancel_saturated as fixed by the ports: True, False or None where
+        # open. A clipping pair stays listed, as its first and last clipped
+        # output lines, until its last clipped bin is known to have left.
+        self.saturated = False
+        self.clipping = []
+        self.lines_left = len(self.output)
+
     # register interface
 
     def write(self, address, data, strobes=0xF):
@@ -501,6 +525,10 @@
                 self.slot_strobe_missed = False
             if data & 8:
                 self.tag_error = False
+            if data & STATUS_SATURATED:
+                # A listed pair can still clip before or after the clear.
+                self.saturated = None if self.clipping else False
+                self.clipping = []
             return OKAY
         return SLVERR
 
@@ -516,7 +544,23 @@
 
     def status(self):
         return (int(self.commit_pending) | int(self.framed) << 1 | int(self.slot_strobe_missed) << 2
-                | int(self.tag_error) << 3 | self.slot << 8)
+                | int(self.tag_error) << 3 | int(self.saturation() is True) << 4 | self.slot << 8)
+
+    def saturation(self):
+        """Return cancel_saturated, or None where the ports leave it open."""
+        if self.clipping and self.saturated is not True:
+            return None
+        return self.saturated
+
+    def output_left(self, line):
+        """Record that output line `line` and all before it have left."""
+        if line >= len(self.output):
+            raise ValueError("output line %d waited for, but only %d lines are due" % (line, len(self.output)))
+        self.lines_left = max(self.lines_left, line + 1)
+        for first, last in self.clipping:
+            if first < self.lines_left:
+                self.saturated = True
+        self.clipping = [(first, last) for first, last in self.clipping if last >= self.lines_left]
 
     def strobe_frame(self):
         self.frame_armed = True
@@ -611,8 +655,14 @@
             record["inputs"] = [first.bins, symbol.bins]
             record["outputs"] = outputs
             self.pairs.append(record)
+            start = len(self.output)
             self._emit(first.number, outputs[0])
             self._emit(symbol.number, outputs[1])
+            lines = [start + BINS * half + index
+                     for half in (0, 1) for index, clipped in enumerate(record["clipped"][half]) if clipped]
+            if lines:
+                self.clipping.append((lines[0], lines[-1]))
+                self.clipped_lines.append((lines[0], lines[-1]))
 
     def _break_symbol(self):
         self.tag_error = True
@@ -654,6 +704,8 @@
             if kind == EVENT_WRITE:
                 resolved.append((index, kind, model.write(address, data), address, data))
             elif kind == EVENT_READ:
+                if address & 0xFFC == ADDRESS_STATUS and model.saturation() is None:
+                    raise ValueError("STATUS read at event index %d, where cancel_saturated is open" % index)
                 response, value = model.read(address)
                 resolved.append((index, kind, response, address, value))
             elif kind == EVENT_FRAME:
@@ -662,6 +714,11 @@
             elif kind == EVENT_SLOT:
                 model.strobe_slot()
                 resolved.append((index, kind, OKAY, 0, 0))
+            elif kind == EVENT_WAIT:
+                model.output_left(data)
+                resolved.append((index, kind, OKAY, 0, data))
+            elif kind == EVENT_AXI_RESET:
+                resolved.append((index, kind, OKAY, 0, 0))
             else:
                 raise ValueError("unknown event kind %d" % kind)
         if index < len(stimulus):
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -102,6 +102,12 @@
     def strobe_slot(self, index=None):
         self.events.append((self.index if index is None else index, model.EVENT_SLOT, 0, 0))
 
+    def wait_for_output(self, place, pair=0, index=None):
+        self.events.append((self.index if index is None else index, model.EVENT_WAIT, 0, (place, pair)))
+
+    def axi_reset(self, index=None):
+        self.events.append((self.index if index is None else index, model.EVENT_AXI_RESET, 0, 0))
+
     def configure(self, config, index=None, commit=True):
         for address, data in physics.configuration_writes(config):
             self.write(address, data, index)
@@ -129,6 +135,38 @@
 
 
 # ----------------------------------------------------------------------------
+# Waits for the output
+# ----------------------------------------------------------------------------
+
+FIRST_CLIPPED = "first clipped"
+LAST_CLIPPED = "last clipped"
+LAST_LINE = "last line"
+
+
+def resolve_waits(case):
+    """Give every wait its output line.
+
+    The lines come from a run of the case without its reads and waits, which
+    change no output. LAST_LINE is the last output line of the whole case.
+    """
+    if not any(event[1] == model.EVENT_WAIT for event in case.events):
+        return case.events
+    plain = [event for event in case.events if event[1] not in (model.EVENT_READ, model.EVENT_WAIT)]
+    result, output, _ = model.run_case(case.stimulus, plain)
+    events = []
+    for index, kind, address, data in case.events:
+        if kind == model.EVENT_WAIT:
+            place, pair = data
+            if place == LAST_LINE:
+                data = len(output) - 1
+            else:
+                first, last = result.clipped_lines[pair]
+                data = first if place == FIRST_CLIPPED else last
+        events.append((index, kind, address, data))
+    return events
+
+
+# ----------------------------------------------------------------------------
 # Cases
 # ----------------------------------------------------------------------------
 
@@ -141,6 +179,7 @@
     for slot in (0, 1):
         case.strobe_slot()
         case.add_slot(carrier, slot)
+    case.wait_for_output(LAST_LINE)
     case.read(model.ADDRESS_STATUS)
     return case, 4
 
@@ -224,10 +263,13 @@
 
 
 def case_collide():
-    cells = ((101, 2000.0), (107, 1400.0))
-    carrier = Carrier(1004, cells, 11)
+    # Offset 0 with both cells at v = 0 puts tone 199 in the second-last
+    # resampler group only, so the last group of each pass must come out
+    # without a tone. The other cases keep offset 11, where it never does.
+    cells = ((102, 2000.0), (108, 1400.0))
+    carrier = Carrier(1004, cells, 0)
     case = CaseBuilder()
-    case.configure(carrier_config(cells, avg_shift=0))
+    case.configure(carrier_config(cells, freq_offset=0, avg_shift=0))
     case.strobe_frame()
     case.strobe_slot()
     case.add_slot(carrier, 0, range(3))
@@ -254,45 +296,102 @@
     return case, 1
 
 
+def saturating_config():
+    return model.Configuration(cell_enable=3, avg_shift=2, cell0_id=101, cell1_id=230, tap_step=0, rot_step=8192,
+                               kernel_words=tuple(model.kernel_word(2047 if tap % 2 else -2048, 1536 - 256 * (tap % 5))
+                                                  for tap in range(model.KERNEL_WORDS)))
+
+
+def add_saturating_symbol(case, random, config, slot, nr_symbol):
+    """Near full-scale bins with the pilots of cell 101, port 0, at 30000."""
+    pilot = model.pilots(101, slot, 0)
+    tones = model.tone_table(101, 0, 0, config.freq_offset)
+    magnitude = random.integers(24000, 32768, (4, model.BINS))
+    sign = random.choice((-1, 1), (4, model.BINS))
+    values = magnitude * sign
+    values[:, :8] = np.array([[32767, -32768, 32767, -32768, -32768, 32767, 0, 1]] * 4)
+    # The first half is turned back, so that the rotated observations add
+    # in phase and H saturates along one axis. Only then do both
+    # components of the rotated G saturate.
+    for tone, _, centre, alignment in tones:
+        value = 30000 * complex(*pilot[tone])
+        if nr_symbol == 0:
+            turn = (model.frequency_index(centre, alignment) * config.rot_step) % 65536
+            value *= np.exp(-2j * np.pi * turn / 65536)
+        if alignment:
+            value *= -1j * 128 / model.HALF_BIN_GAIN
+        for antenna in (0, 1):
+            for offset in range(alignment + 1):
+                sign = -1 if offset else 1
+                values[2 * antenna, centre + offset] = round(sign * value.real)
+                values[2 * antenna + 1, centre + offset] = round(sign * value.imag)
+    values = np.clip(values, -32768, 32767)
+    for index in range(model.BINS):
+        data = model.pack_bin(tuple(int(values[lane, index]) for lane in range(4)))
+        case.stimulus.append((nr_symbol, index, data))
+
+
 def case_saturation():
     random = np.random.default_rng(1006)
-    config = model.Configuration(cell_enable=3, avg_shift=2, cell0_id=101, cell1_id=230, tap_step=0, rot_step=8192,
-                                 kernel_words=tuple(model.kernel_word(2047 if tap % 2 else -2048, 1536 - 256 * (tap % 5))
-                                                    for tap in range(model.KERNEL_WORDS)))
-    pilot = model.pilots(101, 0, 0)
-    tones = model.tone_table(101, 0, 0, config.freq_offset)
+    config = saturating_config()
     case = CaseBuilder()
     case.configure(config)
     case.strobe_frame()
     case.strobe_slot()
     for nr_symbol in range(3):
-        magnitude = random.integers(24000, 32768, (4, model.BINS))
-        sign = random.choice((-1, 1), (4, model.BINS))
-        values = magnitude * sign
-        values[:, :8] = np.array([[32767, -32768, 32767, -32768, -32768, 32767, 0, 1]] * 4)
-        # The first half is turned back, so that the rotated observations add
-        # in phase and H saturates along one axis. Only then do both
-        # components of the rotated G saturate.
-        for tone, _, centre, alignment in tones:
-            value = 30000 * complex(*pilot[tone])
-            if nr_symbol == 0:
-                turn = (model.frequency_index(centre, alignment) * config.rot_step) % 65536
-                value *= np.exp(-2j * np.pi * turn / 65536)
-            if alignment:
-                value *= -1j * 128 / model.HALF_BIN_GAIN
-            for antenna in (0, 1):
-                for offset in range(alignment + 1):
-                    sign = -1 if offset else 1
-                    values[2 * antenna, centre + offset] = round(sign * value.real)
-                    values[2 * antenna + 1, centre + offset] = round(sign * value.imag)
-        values = np.clip(values, -32768, 32767)
-        for index in range(model.BINS):
-            data = model.pack_bin(tuple(int(values[lane, index]) for lane in range(4)))
-            case.stimulus.append((nr_symbol, index, data))
+        add_saturating_symbol(case, random, config, 0, nr_symbol)
+    case.wait_for_output(LAST_LINE)
     case.read(model.ADDRESS_STATUS)
     return case, 1
 
 
+def case_saturation_flag():
+    random = np.random.default_rng(1009)
+    config = saturating_config()
+    case = CaseBuilder()
+    case.read(model.ADDRESS_STATUS)
+    case.configure(config)
+    case.strobe_frame()
+    case.strobe_slot()
+
+    # first clipping pair, clear until its last bin
+    for nr_symbol in (0, 1):
+        add_saturating_symbol(case, random, config, 0, nr_symbol)
+    case.read(model.ADDRESS_STATUS, case.index - 1)
+
+    # set once its first clipped bin has left, and kept over an AXI reset
+    # The read is due four bins after the reset starts, before the reset
+    # ends, so that the testbench can make it the first access after it.
+    case.wait_for_output(FIRST_CLIPPED, 0)
+    case.read(model.ADDRESS_STATUS)
+    case.axi_reset(case.index + 100)
+    case.read(model.ADDRESS_STATUS, case.index + 104)
+    add_saturating_symbol(case, random, config, 0, 2)
+
+    # writes with bit 4 clear and set once the pair has left
+    case.wait_for_output(LAST_CLIPPED, 0)
+    case.read(model.ADDRESS_STATUS)
+    case.write(model.ADDRESS_STATUS, 0xFFFF_FFEF)
+    case.read(model.ADDRESS_STATUS)
+    case.write(model.ADDRESS_STATUS, model.STATUS_SATURATED)
+    case.read(model.ADDRESS_STATUS)
+
+    # second clipping pair in the next slot, then a plain symbol to reset in
+    case.strobe_slot()
+    for nr_symbol in (0, 1):
+        add_saturating_symbol(case, random, config, 1, nr_symbol)
+    case.read(model.ADDRESS_STATUS, case.index - 1)
+    case.wait_for_output(FIRST_CLIPPED, 1)
+    case.read(model.ADDRESS_STATUS)
+    add_saturating_symbol(case, random, config, 1, 2)
+    case.wait_for_output(LAST_CLIPPED, 1)
+    case.read(model.ADDRESS_STATUS)
+    add_saturating_symbol(case, random, config, 1, 3)
+    case.read(model.ADDRESS_STATUS)
+    case.events.sort(key=lambda event: event[0])
+    return case, 2
+
+
 def case_resume():
     cells = ((101, 2000.0), (231, 1000.0))
     carrier = Carrier(1008, cells, 11)
@@ -325,6 +424,7 @@
     "collide": case_collide,
     "cell_ids": case_cell_ids,
     "saturation": case_saturation,
+    "saturation_flag": case_saturation_flag,
     "resume": case_resume,
     "unframed": case_unframed,
 }
@@ -369,6 +469,15 @@
     expect(32767 in rotated and -32768 in rotated, name, "rotated G does not saturate both ways")
 
 
+def check_saturation_flag(name, result, resolved):
+    expect(len(result.clipped_lines) == 2, name, "%d clipping pairs" % len(result.clipped_lines))
+    status = [data & model.STATUS_SATURATED for _, kind, _, address, data in resolved
+              if kind == model.EVENT_READ and address == model.ADDRESS_STATUS]
+    expected = [0, 0, 1, 1, 1, 1, 0, 0, 1, 1, 1]
+    expect(status == [model.STATUS_SATURATED * flag for flag in expected], name,
+           "cancel_saturated reads %s" % status)
+
+
 def crs_suppression(case, output):
     """CRS power removed from each cancelled pair, in dB, in pair order."""
     symbols = []
@@ -400,6 +509,7 @@
 
 def generate(name, output_root, dump_root):
     case, pairs = CASES[name]()
+    case.events = resolve_waits(case)
     result, output, resolved = model.run_case(case.stimulus, case.events)
     expect(result.held is None and result.current is None, name, "a symbol is left inside the block")
     expect(len(result.pairs) == pairs, name, "%d pairs cancelled, %d planned" % (len(result.pairs), pairs))
@@ -407,6 +517,8 @@
         check_reconfig(name, resolved)
     if name == "saturation":
         check_saturation(name, result.pairs[0])
+    if name == "saturation_flag":
+        check_saturation_flag(name, result, resolved)
     if name == "unframed":
         expect(output == case.stimulus, name, "the output differs from the input")
 
