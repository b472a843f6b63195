diff -Naur a/tb/fpt_tb.sv b/tb/fpt_tb.sv
--- a/tb/fpt_tb.sv
+++ b/tb/fpt_tb.sv
@@ -1,4 +1,4 @@
-// Self-checking top-level testbench of fpt_top, driven by the case scripts in tests/cases
+// Self-checking top-level testbench of fpt_top, driven by the case scripts of the revised design
 module fpt_tb;
 
   timeunit 1ns;
@@ -28,6 +28,7 @@
   localparam logic [7:0] OP_NOTE = 8'h14;
   localparam logic [7:0] OP_PINS = 8'h15;
   localparam logic [7:0] OP_SPLIT = 8'h16;
+  localparam logic [7:0] OP_TABLE = 8'h17;
 
   // Register offsets
   localparam logic [11:0] REG_STATUS = 12'h018;
@@ -268,6 +269,8 @@
   int          driver_stall;
   int          driver_idle_left;
   int          driver_gap;
+  int          driver_table;
+  int          driver_table_rows;
   logic [31:0] driver_frame_mix;
   bit          driver_garbage;
   int          garbage_idles;
@@ -304,6 +307,12 @@
     driver_stall = int'(head[39:32]);
     driver_gap = int'(head[31:22]);
     driver_frame_mix = mix32({16'h0, head[55:40]});
+    driver_table = -1;
+    driver_table_rows = 1;
+    if (script[driver_pc + 19][63:56] == OP_TABLE) begin
+      driver_table = driver_pc + 20;
+      driver_table_rows = int'(script[driver_pc + 19][23:16]);
+    end
     driver_beat = int'(range[31:0]);
     driver_end_beat = int'(range[63:32]);
     driver_idle_left = 0;
@@ -321,6 +330,16 @@
     driver_active = 1'b1;
   endtask
 
+  // Six samples to a word, by channel, then row, then bin. Pulses past the last row repeat it.
+  function automatic logic [9:0] table_sample(input int channel, input int pulse, input int bin);
+    int row;
+    int index;
+
+    row = pulse < driver_table_rows ? pulse : driver_table_rows - 1;
+    index = (channel * driver_table_rows + row) * 2 * driver_half_window + bin;
+    return script[driver_table + index / 6][10 * (index % 6) +: 10];
+  endfunction
+
   task automatic driver_beat_cycle();
     logic [63:0] shape;
     logic [63:0] step;
@@ -330,6 +349,11 @@
     pulse = driver_beat / driver_half_window;
     word = driver_beat % driver_half_window;
     for (int c = 0; c < 8; c++) begin
+      if (driver_table >= 0) begin
+        smp_data[20*c +: 10] = table_sample(c, pulse, 2 * word);
+        smp_data[20*c + 10 +: 10] = table_sample(c, pulse, 2 * word + 1);
+        continue;
+      end
       shape = script[driver_pc + 2 + 2 * c];
       step = script[driver_pc + 3 + 2 * c];
       smp_data[20*c +: 10] = echo_sample(shape, step, driver_frame_mix, c, pulse, 2 * word);
@@ -1156,7 +1180,11 @@
         end
         OP_PARAMS: begin
           track_bins = int'(command[7:0]);
-          $display("[%0.1f ns] case written for TRACK_BINS = %0d", $realtime, track_bins);
+          $display("[%0.1f ns] case written for TRACK_BINS = %0d, %0s design", $realtime, track_bins,
+                   command[8] ? "revised" : "base");
+          if (!command[8]) begin
+            fail("the case was written for the base design");
+          end
           pc += 1;
         end
         OP_NOTE: begin
@@ -1190,6 +1218,9 @@
           frame_queue.push_back(pc);
           pc += 19;
         end
+        OP_TABLE: begin
+          pc += 1 + int'(command[15:0]);
+        end
         OP_WAIT_BEAT: begin
           if (command[48]) begin
             if (records_done > int'(command[47:32])
@@ -1340,6 +1371,8 @@
     driver_stall = 0;
     driver_idle_left = 0;
     driver_gap = 0;
+    driver_table = -1;
+    driver_table_rows = 1;
     driver_frame_mix = '0;
     armed_seen = 1'b0;
     records_done = 0;
@@ -1412,13 +1445,17 @@
     test_mode = 1'b0;
     scan_in = '0;
 
-    path = {"tests/cases/", test_name, ".hex"};
+    // cases of the revised design, written into its copy of the sources
+    path = {"build/eco/src/tests/cases/", test_name, ".hex"};
     void'($value$plusargs("case_file=%s", path));
     for (int i = 0; i < SCRIPT_DEPTH; i++) begin
       script[i] = '0;
     end
     $readmemh(path, script);
     $display("[%0.1f ns] test %s, seed %0d, clk_core period %0.4f ns", $realtime, test_name, seed, core_period_ns);
+    if (script[0][63:56] != OP_PARAMS) begin
+      fail($sformatf("no case script in %s", path));
+    end
 
     setup_done = 1'b1;
     wait (hresetn && rst_core_n);
diff -Naur a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -81,6 +81,7 @@
 OP_NOTE = 0x14
 OP_PINS = 0x15
 OP_SPLIT = 0x16
+OP_TABLE = 0x17
 
 
 def mix32(value):
@@ -143,14 +144,27 @@
         return np.clip(result, -512, 511)
 
 
+def table_words(table):
+    """Six 10-bit samples to a word, by channel, row and bin."""
+    samples = [int(value) & 0x3FF for value in np.asarray(table).reshape(-1)]
+    words = []
+    for start in range(0, len(samples), 6):
+        word = 0
+        for position, sample in enumerate(samples[start:start + 6]):
+            word |= sample << (10 * position)
+        words.append(word)
+    return words
+
+
 class Frame:
     """A frame on the sample bus, sent in one or more parts."""
 
-    def __init__(self, case, echoes, stall, dropped, gap=0, other=None):
+    def __init__(self, case, echoes, stall, dropped, gap=0, other=None, table=None):
         model = case.model
         self.case = case
         self.other = other
         self.echoes = list(echoes)
+        self.table = table
         self.stall = stall
         self.gap = gap
         self.dropped = tuple(dropped)
@@ -168,15 +182,19 @@
 
     def samples(self):
         pulses = pulse_count(self.pulses_code)
+        if self.table is not None:
+            last = self.table.shape[1] - 1
+            return [self.table[c][[min(p, last) for p in range(pulses)]] for c in range(8)]
         return [echo.samples(c, self.seed, pulses, self.bins) for c, echo in enumerate(self.echoes)]
 
 
 class Case:
     """A testbench script with the model that predicts it."""
 
-    def __init__(self, name, track_bins, seed):
+    def __init__(self, name, track_bins, seed, eco=False):
         self.name = name
-        self.model = FptModel(track_bins=track_bins)
+        self.model = FptModel(track_bins=track_bins, eco=eco)
+        self.eco = eco
         self.track_bins = track_bins
         self.random = random.Random(seed)
         self.lines = []
@@ -185,7 +203,8 @@
         self.armed_read = False
         self.steps = 0
         self.reports = []
-        self.emit((OP_PARAMS << 56) | track_bins, f"track_bins {track_bins}")
+        self.emit((OP_PARAMS << 56) | (int(eco) << 8) | track_bins,
+                  f"track_bins {track_bins}, {'revised' if eco else 'base'} design")
 
     def emit(self, word, comment=""):
         self.lines.append((word & ((1 << 64) - 1), comment))
@@ -272,13 +291,15 @@
 
     # frames
 
-    def frame(self, echoes, stall=0, dropped=(), upto=None, may_drop=False, may_lose=False, gap=0, other=None):
+    def frame(self, echoes, stall=0, dropped=(), upto=None, may_drop=False, may_lose=False, gap=0, other=None,
+              table=None):
         """Starts a frame and sends it up to beat upto (whole frame by default). gap idle
         cycles come before the frame's last beat. other holds the channel settings before a
-        write that may reach a channel just before or just after the frame start."""
+        write that may reach a channel just before or just after the frame start. table gives
+        the samples as [channel][row][bin] in place of the echoes, later pulses repeating the last row."""
         if self.model.timebase == "armed" and not self.armed_read:
             self.settle(armed=True)
-        frame = Frame(self, echoes, stall, dropped, gap, other)
+        frame = Frame(self, echoes, stall, dropped, gap, other, table)
         if frame.burst:
             self.armed_read = False
         frame.records = [self.send(frame, upto, may_drop, may_lose)]
@@ -302,6 +323,14 @@
             self.emit(shape, f"channel {c}")
             self.emit(step)
         self.emit(self.records)
+        if frame.table is not None:
+            if frame.table.shape[0] != 8 or frame.table.shape[2] != frame.bins:
+                raise ValueError(f"a sample table must be [8][rows][{frame.bins}], got {frame.table.shape}")
+            words = table_words(frame.table)
+            self.emit((OP_TABLE << 56) | (frame.table.shape[1] << 16) | len(words),
+                      f"sample table of {frame.table.shape[1]} rows")
+            for word in words:
+                self.emit(word)
         record = self.records
         self.records += 1
         frame.sent = end
@@ -1293,6 +1322,167 @@
     case.counters()
     if max(report.peak for report in case.reports) < 1 << 21:
         raise RuntimeError("the full-scale swing does not reach bit 21 of the peak")
+    masked_background(case)
+
+
+# Changes to the sums b + 3 of the worked frames at W = 16. Frames 3 and 4 continue them as the
+# tracker example does.
+WORKED_FRAMES = [{}, {5: 10, 9: -20}, {7: 2, 8: 50, 9: 30, 10: 6}, {8: 55, 9: 40, 10: 1},
+                 {8: 6, 9: 3, 10: 100}]
+
+# Background of bins 8 to 10 after frame 2, base and revised
+WORKED_BACKGROUND = {False: [904, 813, 856], True: [704, 688, 832]}
+WORKED_HEADER = 0x0000_0002_0208_2A08
+
+
+def masked_background(case):
+    r = case.random
+    crossed = set()
+
+    def sums_of(table, c):
+        pulses = pulse_count(case.model.pulses_code)
+        return [int(value) for value in table[c][[min(p, len(table[c]) - 1) for p in range(pulses)]].sum(axis=0)]
+
+    def crossings(c, sums):
+        channel = case.model.channels[c]
+        return {b for b, value in enumerate(sums)
+                if abs((value << 6) - channel.background[b]) >> 6 > channel.threshold}
+
+    # The plan holds for the revised design. Each planned crossing must cross, and a channel
+    # without noise must cross nowhere else.
+    def run(rows, planned=None, exact=(), **options):
+        table = np.asarray(rows, dtype=np.int64)
+        last = table.shape[2] // 4 - 1
+        for c in range(8) if planned is not None and case.eco else ():
+            found = crossings(c, sums_of(table, c))
+            if not set(planned[c]) <= found or (c in exact and found != set(planned[c])):
+                raise RuntimeError(f"channel {c}: planned crossings {sorted(planned[c])}, found {sorted(found)}")
+            for b in found:
+                crossed.add((b % 4, "first" if b // 4 == 0 else "last" if b // 4 == last else "middle"))
+        return case.frame([Echo() for _ in range(8)], table=table, **options)
+
+    def noise(bins, spread=2):
+        return [r.randint(-spread, spread) for _ in range(bins)]
+
+    # Two pulses at W = 16. Channel 0 gets b in pulse 0 and 3 plus the change in pulse 1, the
+    # others get clutter and noise in pulse 0 and clutter and the change in pulse 1.
+    case.note("masked background: the worked frames on channel 0, a crossing in each half-word on channels 1 to 4, "
+              "at the first and last address on 5, in every bin on 6, and at k = 0 without noise on 7")
+    configs = [(4, 0x40)] + [(2, 0x40)] * 4 + [(1, 0x40), (3, 0x30), (0, 0x40)]
+    case.program(window_code=0, pulses_code=1, channels=0xFF, profile=0xFF, configs=configs)
+    clutter = [[r.randrange(-60, 60) for _ in range(16)] for _ in range(8)]
+    edges = [{}, {}, {0: 40, 15: 50}, {3: -40, 12: 60}, {1: 40, 2: 45, 13: 50, 14: 70},
+             {b: 60 + 5 * b for b in (0, 1, 2, 3, 12, 13, 14, 15)}, {}, {15: 80}]
+    every = [{}, {}, {}, {}, {b: 30 for b in range(16)}, {}, {b: -30 for b in range(16)}, {}]
+    quiet = [{}, {}, {6: 20}, {6: 20, 7: 5}, {}, {0: -10, 11: 3}, {15: 9, 14: 9}, {}]
+    worked = WORKED_FRAMES + [WORKED_FRAMES[2], WORKED_FRAMES[3], {}]
+
+    # The frames are spaced so that eight packets of 14 words leave the stream
+    for f in range(8):
+        changes = [{}]
+        for h in range(4):
+            changes.append({} if f < 2 else {4 * ((f - 2) % 4) + h: 40 if f % 2 == 0 else -40})
+        changes += [edges[f], every[f], quiet[f]]
+        rows = [[list(range(16)), [3 + worked[f].get(b, 0) for b in range(16)]]]
+        for c in range(1, 8):
+            spread = 0 if c == 7 else 2
+            rows.append([[clutter[c][b] + value for b, value in enumerate(noise(16, spread))],
+                         [clutter[c][b] + changes[c].get(b, 0) for b in range(16)]])
+        frame = run(rows, changes if f >= 2 else None, exact=(7,), gap=120)
+        if f == 2:
+            background = case.model.channels[0].background[8:11]
+            if background != WORKED_BACKGROUND[case.eco]:
+                raise RuntimeError(f"worked frame 2 leaves bg[8..10] = {background}")
+            if frame.reports[0].words[0] != WORKED_HEADER:
+                raise RuntimeError(f"worked frame 2 has header 0 = {frame.reports[0].words[0]:016x}")
+    case.drain()
+    case.counters()
+
+    # The shortest 16-bin frames without an overrun, so that the dumps of the two banks follow
+    # each other as closely as they can
+    pulses = shortest(case, 0, 1)
+    case.note(f"masked background: back-to-back 16-bin frames of {pulses} pulses, crossings in every frame")
+    case.program(window_code=0, pulses_code=pulses - 1, channels=0xFF, profile=0x07,
+                 configs=[(1 + c % 4, 0x40) for c in range(8)])
+    clutter = [[r.randrange(-60, 60) for _ in range(16)] for _ in range(8)]
+    for f in range(12):
+        changes = []
+        rows = []
+        for c in range(8):
+            change = {}
+            if f >= 2:
+                place = (3 * c + 5 * f) % 16
+                change[place] = (30 + 4 * c) * (1 if (f + c) % 2 else -1)
+                if f % 3 == 0:
+                    change[(place + 7) % 16] = 45
+            changes.append(change)
+            first = [clutter[c][b] + value + change.get(b, 0) for b, value in enumerate(noise(16))]
+            rows.append([first, clutter[c]])
+        run(rows, changes if f >= 2 else None)
+    case.drain()
+    case.counters()
+
+    # Frame 4 has nothing at the first address, so its window lies around the middle crossing
+    # and the larger change at the last address sets the peak.
+    case.note("masked background: back-to-back 512-bin frames of one pulse, crossings at the first and last address")
+    case.program(window_code=31, pulses_code=0, channels=0xFF, profile=0xFF,
+                 configs=[(2 + c % 3, 0x40) for c in range(8)])
+    clutter = [[r.randrange(-150, 150) for _ in range(512)] for _ in range(8)]
+    for f in range(6):
+        changes = []
+        rows = []
+        for c in range(8):
+            change = {}
+            if f >= 2:
+                middle = 4 * r.randrange(8, 120) + (c + f) % 4
+                change = {middle: 90, 508 + (f + 2 * c) % 4: 160}
+                if f != 4:
+                    change[(f + c) % 4] = 110
+            changes.append(change)
+            rows.append([[clutter[c][b] + value + change.get(b, 0) for b, value in enumerate(noise(512))]])
+        run(rows, changes if f >= 2 else None)
+    case.drain()
+    case.counters()
+
+    # The learning frame's changes would cross the threshold left from before, but LOAD and
+    # LEARN dumps always write the whole background.
+    case.note("masked background: changes in LOAD and LEARN frames, after a re-arm and after a channel is enabled again")
+    case.program(window_code=0, pulses_code=1, channels=0xFF, profile=0xFF, configs=[(2, 0x40)] * 8)
+    clutter = [[r.randrange(-60, 60) for _ in range(16)] for _ in range(8)]
+    loading = {4: 80, 9: -60}
+    learning = {2: 70, 13: 90, 7: -50}
+
+    def scene(changed=(), change=None):
+        return np.asarray([[[clutter[c][b] + value for b, value in enumerate(noise(16))],
+                            [clutter[c][b] + (change.get(b, 0) if c in changed else 0) for b in range(16)]]
+                           for c in range(8)])
+
+    def load_and_learn(channels):
+        run(scene(channels, loading), gap=120)
+        rows = scene(channels, learning)
+        for c in channels:
+            if not set(learning) <= crossings(c, sums_of(rows, c)):
+                threshold = case.model.channels[c].threshold
+                raise RuntimeError(f"channel {c}: the learning frame does not reach the threshold {threshold}")
+        run(rows, gap=120)
+        for _ in range(2):
+            run(scene(), gap=120)
+
+    load_and_learn(range(8))
+    case.wait_driver()
+    case.write(CH_ENABLE, 0xF0)
+    case.settle()
+    run(scene(), gap=120)
+    case.wait_driver()
+    case.write(CH_ENABLE, 0xFF)
+    case.settle()
+    load_and_learn(range(4))
+    case.drain()
+    case.counters()
+
+    missing = [(h, address) for h in range(4) for address in ("first", "last") if (h, address) not in crossed]
+    if missing and case.eco:
+        raise RuntimeError(f"no crossing in these half-words and addresses: {missing}")
 
 
 def control(case):
@@ -1475,10 +1665,11 @@
     parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
     parser.add_argument("--track-bins", type=int, default=rtl_track_bins(),
                         help="TRACK_BINS of fpt_channel (default: the RTL's)")
+    parser.add_argument("--eco", action="store_true", help="expect the revised design")
     options = parser.parse_args(arguments)
     CASES.mkdir(parents=True, exist_ok=True)
     for name in options.runs or RUNS:
-        case = Case(name, options.track_bins, seed=1000 + 17 * list(RUNS).index(name))
+        case = Case(name, options.track_bins, seed=1000 + 17 * list(RUNS).index(name), eco=options.eco)
         RUNS[name](case)
         path = case.save()
         shown = path.relative_to(ROOT) if path.is_relative_to(ROOT) else path
