diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py	2026-12-23 06:34:26.000000000 +0000
+++ b/model/check_model.py	2026-12-23 06:36:20.587081114 +0000
@@ -29,6 +29,15 @@
 
 CHECK_SET = "t1"
 
+# Shares of a region's samples that MOIRE_COUNT takes in, implied by the score bounds above
+# A beat's mean of at least 192 with no score above 255 puts at least (192 - 127) / 128 of its samples
+# at 128 or more; a 95th percentile of at most 48 in each of three orientations leaves at most 15%.
+BEAT_COUNTED_MIN = (BEAT_SCORE_MIN - 127) / 128
+OTHER_COUNTED_MAX = 3 * 0.05
+
+# A frame of this many lines at the highest score wraps the 22-bit count
+WRAP_LINES = 4370
+
 
 class Failure(Exception):
     pass
@@ -222,12 +231,50 @@
     return f"{count} expected output files match"
 
 
+def check_moire_count(cases, fault):
+    """MOIRE_COUNT agrees with the score bounds, counts 0 in bypass and wraps at 2^22."""
+    lowest_beat, highest_other = 1.0, 0.0
+    for window in model.WINDOWS:
+        counts = []
+        for name, frame, regions in [(name, frame, []) for name, frame in random_frames()] + list(cases):
+            _, signals = model.run_frame(frame, window=window, signals=True, fault=fault)
+            counted = model.moire_samples(signals)
+            count = model.moire_count(frame, window=window, signals=signals)
+            samples = frame.shape[0] * model.OUT_COLUMNS
+            require(0 <= count <= samples, f"{name}, CLS_WINDOW {window}: count {count} outside 0 to {samples}")
+            require(model.moire_count(frame, bypass=True, window=window) == 0,
+                    f"{name}, CLS_WINDOW {window}: bypass counts moire samples")
+            counts.append(f"{name} {count}")
+            for region in regions:
+                share = region_view(counted, region).mean()
+                if region.kind == "moire":
+                    lowest_beat = min(lowest_beat, share)
+                    require(share >= BEAT_COUNTED_MIN, f"CLS_WINDOW {window}, {region.name}: {share:.2f} of the"
+                            f" samples counted, below {BEAT_COUNTED_MIN:.2f}")
+                else:
+                    highest_other = max(highest_other, share)
+                    require(share <= OTHER_COUNTED_MAX, f"CLS_WINDOW {window}, {region.name}: {share:.2f} of the"
+                            f" samples counted, above {OTHER_COUNTED_MAX:.2f}")
+        print(f"  CLS_WINDOW {window}: " + ", ".join(counts))
+
+    # Wrap the count with a frame of scores at 255
+    score = np.full((WRAP_LINES, model.COLUMNS), 255, dtype=np.int16)
+    signals = {"score": [model.Plane(score, np.ones(model.COLUMNS, dtype=bool))] * 3}
+    wrapped = model.moire_count(None, signals=signals)
+    expected = WRAP_LINES * model.OUT_COLUMNS - (1 << model.MOIRE_COUNT_BITS)
+    require(wrapped == expected, f"{WRAP_LINES} lines at score 255 count {wrapped}, expected {expected}")
+    print(f"  {WRAP_LINES} lines at score 255: count {wrapped} after the wrap at 2^{model.MOIRE_COUNT_BITS}")
+    return (f"lowest beat share counted {lowest_beat:.2f} (bound {BEAT_COUNTED_MIN:.2f}), highest texture or edge"
+            f" share {highest_other:.2f} (bound {OTHER_COUNTED_MAX:.2f})")
+
+
 CHECKS = (
     ("transparency", check_transparency),
     ("identities and mirroring", check_identities),
     ("classifier separation", check_classifier),
     ("shrinkage", check_shrinkage),
     ("test case files", check_case_files),
+    ("moire count", check_moire_count),
 )
 
 
diff -ruN a/model/dmr_model.py b/model/dmr_model.py
--- a/model/dmr_model.py	2026-12-23 06:34:26.000000000 +0000
+++ b/model/dmr_model.py	2026-12-23 06:36:20.586967361 +0000
@@ -18,6 +18,9 @@
 ORIENT_OFFSET = 16
 SCORE_SHIFT = 2
 
+MOIRE_SCORE = 128
+MOIRE_COUNT_BITS = 22
+
 ORIENTATIONS = ("LH", "HL", "HH")
 THRESHOLD_NAMES = ("T_LH1", "T_HL1", "T_HH1", "T_LH2", "T_HL2", "T_HH2")
 THRESHOLD_MAX = 4095
@@ -318,6 +321,28 @@
     return result, out
 
 
+def moire_samples(signals):
+    """Mark the output samples (rows 0 .. H - 1, columns 32 .. 991) whose largest orientation score is at least 128."""
+    largest = np.maximum.reduce([signals["score"][o].values for o in range(3)])
+    counted = np.zeros(largest.shape, dtype=bool)
+    columns = slice(FIRST_OUT_COLUMN, LAST_OUT_COLUMN + 1)
+    counted[:, columns] = largest[:, columns] >= MOIRE_SCORE
+    return counted
+
+
+def moire_count(frame, thresholds=(0,) * 6, bypass=False, window=8, signals=None):
+    """Return MOIRE_COUNT after the frame's vout_eof pair, modulo 2^22; a bypass frame counts 0.
+
+    The scores do not depend on the thresholds. Give signals from run_frame(..., signals=True) to
+    count without filtering the frame again.
+    """
+    if bypass:
+        return 0
+    if signals is None:
+        _, signals = run_frame(frame, thresholds, window=window, signals=True)
+    return int(moire_samples(signals).sum()) % (1 << MOIRE_COUNT_BITS)
+
+
 def mirrored_reference(frame):
     """Compute every subband directly on the vertically mirrored image, as a cross-check."""
     frame = np.asarray(frame, dtype=np.int64)
@@ -408,12 +433,14 @@
     options = parser.parse_args(arguments)
 
     frame = read_hex(options.input, PAIRS)
-    result = run_frame(frame, options.thresholds, options.bypass, options.window)
+    result, signals = run_frame(frame, options.thresholds, options.bypass, options.window, signals=True)
     settings = ", ".join(f"{name} {value}" for name, value in zip(THRESHOLD_NAMES, options.thresholds))
     write_hex(options.output, result, [f"Generated by model/dmr_model.py from {os.path.basename(options.input)}.",
                                        f"Thresholds {settings}, CLS_WINDOW {options.window},"
                                        f" BYPASS {int(options.bypass)}."])
     print(f"wrote {options.output}: {result.shape[0]} rows")
+    count = moire_count(frame, options.thresholds, options.bypass, options.window, signals)
+    print(f"MOIRE_COUNT {count} of {result.size} output samples")
     return 0
 
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 06:34:26.000000000 +0000
+++ b/tb/README.rst	2026-12-23 06:36:20.586838379 +0000
@@ -14,7 +14,8 @@
 ======================  ==========================================================
 ``dmr_tb.sv``           top module: clocks, resets, the register and frame-control
                         model, the output and AXI4-Lite checkers, the drivers
-``dmr_tb_model.svh``    bit-exact model of the filter for a whole frame
+``dmr_tb_model.svh``    bit-exact model of the filter and its moire count for a whole
+                        frame
 ``dmr_tb_types.svh``    frame records, test pictures and frame builders
 ``dmr_tb_runs.svh``     the runs
 ======================  ==========================================================
@@ -63,6 +64,35 @@
 The expected files in ``tests/cases`` are used where a run names them. A run
 then checks the output against those files as well as against the model.
 
+Moire count
+~~~~~~~~~~~
+
+When the model filter has computed a frame, the bench counts the frame's
+output samples (pairs 16 to 495 of every row, both lanes) whose largest
+orientation score is at least 128. A bypass frame counts 0. The mirror of
+MOIRE_COUNT takes the count on the clock edge that ends the cycle of the
+frame's last output pair, keeps it over held frames and over ``axi_rst_n``,
+and clears it when ``rst_n`` is asserted. It also keeps the count from before
+the last take, because a read whose address handshake falls on the take edge
+returns that one.
+
+Every run reads MOIRE_COUNT after every take and compares it with the mirror.
+The check read is made 6 clocks or more after the take, once the read
+channel is free and both resets have been released for 24 clocks, and is left
+out when a read of the run has already seen the new count. A check read also
+follows every held frame, three line periods and 96 clocks after its
+``vin_eof``, to see that the count is kept. A run's read that has to wait for
+a check read is a bench error, so the check never moves an access that a run
+times. A run fails when a count was not read before the next take, before a
+core reset or by the end of the run, and it prints ``MOIRE_COUNT:`` with its
+takes and reads. The one exception is a count that ``rst_n`` clears on the
+edge after its take. No read can reach it, because ``arready`` is low from the
+first edge of the reset, so the run gives that read up and reports it.
+
+A frame of fewer than 8 lines has unspecified data, so its count is held only
+to the frame's 960 output samples a row. The run prints the value read beside
+the bench model's count of that frame.
+
 Rounding-step frame
 ~~~~~~~~~~~~~~~~~~~
 
@@ -121,7 +151,11 @@
                address before or after data, delayed ready, a read and a write of one register
                on one edge, uncommitted writes, a write after COMMIT, two COMMITs before a sof,
                COMMIT at each clock from 2 after to 1 before a sof, and a write-one-to-clear
-               against an event in each clock from 4 before to 4 after it.
+               against an event in each clock from 4 before to 4 after it. Last, MOIRE_COUNT
+               read on the take edge and on the edges next to it: 2 before, on and 2 after a
+               take on an ``axi_clk`` edge, 1 before and 1 after a take between two. The
+               frames alternate between two pictures, so the previous and the new count
+               differ.
 resets         Starts from the simulator's random state. ``rst_n`` alone in mid-frame between
                the address and data of a write, with a read during the reset; the next frame
                runs with the committed registers. ``axi_rst_n`` alone in mid-frame and
@@ -134,7 +168,20 @@
                frame must change once from the defaults to the committed bank. Each reset and
                both come in each clock from 2 before to 2 after the ``axi_clk`` edge of a
                COMMIT and of a write-one-to-clear, so both ``clk`` cycles of each crossing and
-               the cycles on either side are covered.
+               the cycles on either side are covered. MOIRE_COUNT reads 0 after the reset from
+               the random state and after ``rst_n`` alone in mid-frame. ``rst_n`` alone after
+               four output rows of a moire frame is followed by a read of 0 in the first cycle
+               after it, and by a frame whose count must start from 0. After ``axi_rst_n``
+               alone MOIRE_COUNT keeps the count of the last frame. Four cases follow around
+               the take of a count, each with a read of MOIRE_COUNT in the first cycle after
+               the release. ``rst_n`` asserted in the cycle of a frame's ``vout_eof`` pair cuts
+               the frame off, and 0 is read. ``axi_rst_n`` asserted 4 clocks before a take and
+               released 4 clocks after it leaves the take alone, and the new count is read.
+               Both resets after four output rows of a frame give 0, and the next frame's
+               count is read exactly. ``rst_n`` asserted in the cycle after a ``vout_eof``
+               pair clears the count taken on that edge, and 0 is read. Each frame of these
+               cases counts a non-zero number that differs from the count before it, so that
+               a read tells the previous, the new and the cleared count apart.
 malformed      Every case of the irregular-input table: missing and misplaced ``vin_eol``,
                lines of 520 and 500 pairs, early ``vin_eof``, ``vin_sof`` inside a frame, during
                the padding and during the replay, idle data, short horizontal blanking, a
@@ -149,7 +196,7 @@
                its maximum; the border frames of ``tests/cases`` against their expected files.
 =============  ================================================================================
 
-The ten runs together take about 20 seconds in Verilator on one core.
+The ten runs together take about 27 seconds in Verilator on one core.
 
 Running the bench
 -----------------
@@ -170,7 +217,11 @@
 -------
 
 The model agrees bit for bit with the expected files of ``tests/cases`` for
-every image, threshold set and window.
+every image, threshold set and window. At ``W = 16`` the bench model counts
+14,666 moire samples in the moire image, 21 in the texture image and 0 in the
+edge image, as model/dmr_model.py does. Against the release 1.0 RTL, which
+has no MOIRE_COUNT, every run fails on the ID read, and every run but
+``idle``, whose frames are all bypass or held, also on MOIRE_COUNT.
 
 The mutation check of sign-off leaves three survivors (numbers 4, 7 and 15 of
 its draw). Each is kept as a patch in ``tests/mutants``, with a hand-written
diff -ruN a/tb/dmr_tb.sv b/tb/dmr_tb.sv
--- a/tb/dmr_tb.sv	2026-12-23 06:34:26.000000000 +0000
+++ b/tb/dmr_tb.sv	2026-12-23 06:36:20.586453969 +0000
@@ -19,7 +19,8 @@
   localparam logic [7:0] REG_FRAME_COUNT = 8'h28;
   localparam logic [7:0] REG_LINE_COUNT = 8'h2C;
   localparam logic [7:0] REG_CONFIG = 8'h30;
-  localparam logic [31:0] ID_VALUE = 32'h444D_5201;
+  localparam logic [7:0] REG_MOIRE_COUNT = 8'h34;
+  localparam logic [31:0] ID_VALUE = 32'h444D_5202;
 
   // Status bits
   localparam int EOL_ERROR = 0;
@@ -46,6 +47,11 @@
   // A register read may or may not see an event this many cycles old
   localparam int SETTLE = 6;
 
+  // A check read of MOIRE_COUNT follows a take by this many cycles, and a held frame's vin_eof by the
+  // time that its output would have taken, so that a count taken there by mistake shows
+  localparam int MOIRE_CHECK_DELAY = 6;
+  localparam int HOLD_CHECK_DELAY = 3 * LINE_PERIOD + 2 * LATENCY_LIMIT;
+
   // Clocks, resets and ports
   real period_ns;
   logic clk;
@@ -307,6 +313,98 @@
     count_cycle = cycle;
   endfunction
 
+  // MOIRE_COUNT model
+
+  // The count of the last take and of the one before are both kept, because a read on the take edge
+  // returns the earlier one. A bound of -1 marks an exact count; otherwise only the bound is known.
+  int moire_value;
+  int moire_bound;
+  int moire_before;
+  int moire_before_bound;
+  longint moire_take_edge;
+  int moire_frame;
+  int moire_generation;
+  bit moire_seen;
+  int moire_takes;
+  int moire_takes_read;
+  int moire_reads;
+  int moire_bound_reads;
+  int moire_held_reads;
+  int moire_forgone;
+  int moire_read_bound;
+
+  // Check reads asked for and served
+  int moire_wanted;
+  int moire_served;
+  longint moire_due;
+  bit moire_kept_check;
+  bit moire_checking;
+
+  function automatic void reset_moire_model();
+    moire_value = 0;
+    moire_bound = -1;
+    moire_before = 0;
+    moire_before_bound = -1;
+    moire_take_edge = -1;
+    moire_seen = 1'b1;
+    moire_kept_check = 1'b0;
+    moire_generation++;
+  endfunction
+
+  // Take a frame's count on a clk edge
+  function automatic void take_moire(int frame_number, int count, int bound, longint edge_cycle);
+    if (!moire_seen)
+      fail($sformatf("bench error: the count of frame %0d was not read before frame %0d took its own", moire_frame,
+                     frame_number));
+    moire_before = moire_value;
+    moire_before_bound = moire_bound;
+    moire_value = count;
+    moire_bound = bound;
+    moire_take_edge = edge_cycle;
+    moire_frame = frame_number;
+    moire_generation++;
+    moire_seen = 1'b0;
+    moire_takes++;
+    moire_due = edge_cycle + MOIRE_CHECK_DELAY;
+    moire_wanted++;
+  endfunction
+
+  // Give up the read of a count that rst_n clears on the edge after its take
+  // No read can reach such a count, since arready is low from the first edge of the reset.
+  function automatic void forgo_moire_read();
+    if (moire_seen)
+      fail("bench error: no unread count to give up");
+    moire_seen = 1'b1;
+    moire_forgone++;
+  endfunction
+
+  // Ask for a read after a held frame, which must leave the count
+  function automatic void held_moire();
+    moire_kept_check = 1'b1;
+    moire_due = cycle + HOLD_CHECK_DELAY;
+    moire_wanted++;
+  endfunction
+
+  // Account for a compared read of MOIRE_COUNT, with the generation and bound of its handshake
+  function automatic void moire_read_done(logic [31:0] data, longint read_edge, int generation, int bound, bit held);
+    moire_reads++;
+    if (held)
+      moire_held_reads++;
+    if (bound >= 0) begin
+      moire_bound_reads++;
+      if (data[MOIRE_BITS-1:0] > bound)
+        fail($sformatf("MOIRE_COUNT %0d exceeds the %0d output samples of frame %0d", data[MOIRE_BITS-1:0], bound,
+                       moire_frame));
+    end
+    if (generation == moire_generation && read_edge > moire_take_edge && !moire_seen) begin
+      moire_seen = 1'b1;
+      moire_takes_read++;
+      if (bound >= 0)
+        note($sformatf("frame %0d: MOIRE_COUNT %0d, at most %0d; the bench model gives %0d for the unspecified data",
+                       moire_frame, data[MOIRE_BITS-1:0], bound, moire_value));
+    end
+  endfunction
+
   // Frame control model
 
   typedef enum int {
@@ -453,6 +551,7 @@
     held_pairs++;
     if (eof) begin
       count_frame((held_pairs - 1) / PAIRS + 1);
+      held_moire();
       control = CONTROL_WAIT;
     end
   endfunction
@@ -470,6 +569,9 @@
     control = CONTROL_RESET;
     drain_end = -1;
     reset_status_model();
+    if (!moire_seen)
+      fail($sformatf("bench error: the core reset cleared the count of frame %0d before a read", moire_frame));
+    reset_moire_model();
     shadow = default_settings();
     load_armed = 1'b1;
     previous_valid = 1'b0;
@@ -573,6 +675,8 @@
     bit data_checked;
     bit regular;
     int row_bad;
+    int moire_count;
+    bit moire_exact;
 
     frame.checked = 1'b1;
     frames_checked++;
@@ -610,6 +714,12 @@
     model.run(frame.candidate[best]);
     frame.matched = best;
 
+    // Take the count on the edge that ends the cycle of the last pair
+    // A short frame's data is unspecified, so only the bound of its output samples holds.
+    moire_count = model.moire_count();
+    moire_exact = data_checked || frame.candidate[best].bypass;
+    take_moire(frame.number, moire_count, moire_exact ? -1 : 2 * total, frame.out_cycle[total - 1] + 1);
+
     // Compare every pair, its flags and its time
     reported = 0;
     for (int m = 0; m < frame.lines; m++) begin
@@ -705,10 +815,11 @@
     previous_out_last = frame.out_cycle[total - 1];
     previous_in_last = frame.step_cycle[frame.lines * PAIRS - 1];
 
-    note($sformatf("frame %0d: %0d rows, %s%s: %0d of %0d pairs match%s", frame.number, frame.lines,
+    note($sformatf("frame %0d: %0d rows, %s%s: %0d of %0d pairs match%s, moire count %0d%s", frame.number, frame.lines,
                    describe(frame.candidate[best]), choose(data_checked, "", ", data unspecified"),
                    total - frame.mismatches, total,
-                   choose(frame.reference.size() == total, $sformatf(", %0d differ from the file", frame.reference_mismatches), "")));
+                   choose(frame.reference.size() == total, $sformatf(", %0d differ from the file", frame.reference_mismatches), ""),
+                   moire_count, choose(moire_exact, "", " (bound only)")));
   endfunction
 
   function automatic void try_check(frame_record frame);
@@ -929,6 +1040,12 @@
         if (!window_known)
           care[4:0] = '0;
       end
+      6'h0D: begin
+        value = (edge_cycle > moire_take_edge) ? moire_value : moire_before;
+        moire_read_bound = (edge_cycle > moire_take_edge) ? moire_bound : moire_before_bound;
+        if (moire_read_bound >= 0)
+          care[MOIRE_BITS-1:0] = '0;
+      end
       default: value = '0;
     endcase
   endfunction
@@ -1094,6 +1211,8 @@
   task automatic axi_read(input logic [7:0] address, input int address_delay, input int ready_delay, input bit check,
                           output logic [31:0] data, output bit completed, output longint read_edge);
     int ticket;
+    if (moire_checking && read_requests != read_replies)
+      fail($sformatf("bench error: a MOIRE_COUNT check delayed the run's read of %02h", address));
     wait (read_replies == read_requests);
     read_address = address;
     read_delays[0] = address_delay;
@@ -1125,6 +1244,9 @@
     int waited;
     logic [31:0] expected;
     logic [31:0] care;
+    int moire_index;
+    int moire_limit;
+    bit moire_held;
     address_done = 1'b0;
     data_done = 1'b0;
     completed = 1'b0;
@@ -1145,6 +1267,9 @@
         address_done = 1'b1;
         read_edge = cycle + 1;
         expected_read(address, read_edge, expected, care);
+        moire_index = moire_generation;
+        moire_limit = moire_read_bound;
+        moire_held = moire_checking && moire_seen;
       end
       axi_after_edge();
       waited++;
@@ -1184,6 +1309,8 @@
     completed = 1'b1;
     if (check && ((data ^ expected) & care) !== 32'b0)
       fail($sformatf("read of %02h gave %08h, expected %08h (mask %08h)", address, data, expected, care));
+    if (check && address[7:2] == REG_MOIRE_COUNT[7:2])
+      moire_read_done(data, read_edge, moire_index, moire_limit, moire_held);
   endtask
 
   task automatic write_register(logic [7:0] address, logic [31:0] data);
@@ -1237,6 +1364,62 @@
     write_register(REG_STATUS, 32'h7F);
   endtask
 
+  // Read MOIRE_COUNT, which must equal the count given and the model
+  task automatic expect_moire_count(int expected, string context_text);
+    logic [31:0] data;
+    read_register(REG_MOIRE_COUNT, data);
+    if (data !== 32'(expected))
+      fail($sformatf("%s: MOIRE_COUNT %0d, expected %0d", context_text, data, expected));
+    else
+      note($sformatf("%s: MOIRE_COUNT %0d as expected", context_text, data));
+  endtask
+
+  // Check reads of MOIRE_COUNT
+  // Each waits for a free read channel and settled resets, and a take that a read of the run has
+  // already seen needs none, so that a run's own timed reads are never delayed.
+  initial begin
+    logic [31:0] data;
+    bit completed;
+    longint read_edge;
+    int request;
+    moire_wanted = 0;
+    moire_served = 0;
+    moire_checking = 1'b0;
+    forever begin
+      wait (moire_wanted != moire_served);
+      request = moire_wanted;
+      while (cycle < moire_due || rst_n !== 1'b1 || axi_rst_n !== 1'b1 || cycle < release_cycle + 24
+             || read_requests != read_replies)
+        @(negedge clk);
+      completed = 1'b1;
+      if (!moire_seen || moire_kept_check) begin
+        moire_checking = 1'b1;
+        axi_read(REG_MOIRE_COUNT, 0, 0, 1'b1, data, completed, read_edge);
+        moire_checking = 1'b0;
+        if (completed)
+          moire_kept_check = 1'b0;
+      end
+      if (completed || axi_rst_n === 1'b1)
+        moire_served = request;
+    end
+  end
+
+  // Wait for the last check read and report the reads
+  task automatic finish_moire();
+    int waited;
+    waited = 0;
+    while ((moire_wanted != moire_served || moire_checking) && waited < 2 * HOLD_CHECK_DELAY) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (moire_wanted != moire_served)
+      fail("a check read of MOIRE_COUNT was not made before the end of the run");
+    if (!moire_seen)
+      fail($sformatf("the count of frame %0d was never read", moire_frame));
+    note($sformatf("MOIRE_COUNT: %0d takes, %0d read after their take, %0d cleared by rst_n before a read, %0d reads compared, %0d after held frames, %0d against the bound only",
+                   moire_takes, moire_takes_read, moire_forgone, moire_reads, moire_held_reads, moire_bound_reads));
+  endtask
+
   // Video source
 
   // Idle cycles; data and, where asked, flags carry junk
@@ -1488,6 +1671,7 @@
 
   task automatic finish_run();
     drain();
+    finish_moire();
     if (errors == 0) begin
       note($sformatf("%0d frames checked, %0d errors", frames_checked, errors));
       $display("BENCH PASS");
@@ -1548,6 +1732,17 @@
     read_response_pending = 1'b0;
     read_data_waiting = 1'b0;
     reset_status_model();
+    moire_generation = 0;
+    moire_frame = 0;
+    moire_takes = 0;
+    moire_takes_read = 0;
+    moire_reads = 0;
+    moire_bound_reads = 0;
+    moire_held_reads = 0;
+    moire_forgone = 0;
+    moire_read_bound = -1;
+    moire_due = 0;
+    reset_moire_model();
     // Assert both resets with a falling edge before the first clk edge
     initialise_ports(1'b0);
     #1;
diff -ruN a/tb/dmr_tb_model.svh b/tb/dmr_tb_model.svh
--- a/tb/dmr_tb_model.svh	2026-12-23 06:34:26.000000000 +0000
+++ b/tb/dmr_tb_model.svh	2026-12-23 06:36:20.586589703 +0000
@@ -11,6 +11,10 @@
   localparam int FIRST_COLUMN = 32;
   localparam int LAST_COLUMN = 991;
 
+  // Moire statistic
+  localparam int MOIRE_SCORE = 128;
+  localparam int MOIRE_BITS = 22;
+
   // Orientations, also the order of the threshold registers
   localparam int LH = 0;
   localparam int HL = 1;
@@ -118,6 +122,25 @@
       return (result[row * COLUMNS + 2 * pair + 1] << 10) | result[row * COLUMNS + 2 * pair];
     endfunction
 
+    // Count the output samples whose largest orientation score reaches MOIRE_SCORE
+    function int moire_count();
+      int count;
+      count = 0;
+      if (settings.bypass)
+        return 0;
+      for (int m = 0; m < lines; m++)
+        for (int c = FIRST_COLUMN; c <= LAST_COLUMN; c++) begin
+          int largest;
+          largest = 0;
+          for (int o = 0; o < 3; o++)
+            if (score[(m * COLUMNS + c) * 3 + o] > largest)
+              largest = score[(m * COLUMNS + c) * 3 + o];
+          if (largest >= MOIRE_SCORE)
+            count++;
+        end
+      return count % (1 << MOIRE_BITS);
+    endfunction
+
     // Compute every output row for one register setting
     function void run(settings_t frame_settings);
       settings = frame_settings;
diff -ruN a/tb/dmr_tb_runs.svh b/tb/dmr_tb_runs.svh
--- a/tb/dmr_tb_runs.svh	2026-12-23 06:34:26.000000000 +0000
+++ b/tb/dmr_tb_runs.svh	2026-12-23 06:36:20.586650708 +0000
@@ -384,6 +384,84 @@
     send_picture(picture_busy(8, 7), 8);
   endtask
 
+  // MOIRE_COUNT read on an edge next to the take of a frame's count
+  // An edge up to the take returns the previous frame's count and a later one the new count. The
+  // frames alternate between the moire picture and a busy one so that the two counts differ.
+  task automatic moire_edge_sweep();
+    int offsets[$];
+    int take_after_sof;
+    int index;
+    offsets = '{2, 0, -2, 1, -1};
+    index = 10 * PAIRS + LAST_PAIR + lookahead;
+    take_after_sof = 10 * LINE_PERIOD + LAST_PAIR + lookahead + latency_offset + 1;
+    if (!latency_known)
+      fail("bench error: the latency is not known before the MOIRE_COUNT edge sweep");
+    foreach (offsets[i]) begin
+      samples_t picture;
+      longint sof_cycle;
+      longint take_edge;
+      bit on_edge;
+      int previous_count;
+      logic [31:0] data;
+      bit completed;
+      longint read_edge;
+      on_edge = (offsets[i] % 2 == 0);
+      if (i % 2 == 0)
+        picture = picture_moire(8);
+      else
+        picture = picture_busy(8, 20 + i);
+
+      // Place the sof so that the take falls on an axi_clk edge or between two
+      sof_cycle = cycle + 40;
+      if (((sof_cycle + take_after_sof) % 2 == 1) != on_edge)
+        sof_cycle++;
+      previous_count = moire_value;
+      take_edge = -1;
+      fork
+        begin
+          wait_negedge(sof_cycle - 2);
+          drive_frame(frame_of(picture, 8, HBLANK), -1);
+          video_idle(VBLANK - 1);
+        end
+        begin
+          int waited;
+
+          // Predict the take from the step of the last output pair
+          waited = 0;
+          while ((last_record == null || last_record.sof_cycle != sof_cycle || last_record.step_cycle.size() <= index)
+                 && waited < 20000) begin
+            @(negedge clk);
+            waited++;
+          end
+          if (waited >= 20000) begin
+            fail("bench error: the frame of the MOIRE_COUNT edge sweep did not start");
+          end else begin
+            take_edge = last_record.step_cycle[index] + latency_offset + 1;
+            if (take_edge != sof_cycle + take_after_sof)
+              fail($sformatf("bench error: take predicted at cycle %0d, planned %0d", take_edge, sof_cycle + take_after_sof));
+            wait_negedge(take_edge + offsets[i] - 3);
+            axi_read(REG_MOIRE_COUNT, 0, 0, 1'b1, data, completed, read_edge);
+            if (read_edge != take_edge + offsets[i])
+              fail($sformatf("read of MOIRE_COUNT on cycle %0d, planned %0d", read_edge, take_edge + offsets[i]));
+          end
+        end
+      join
+      drain();
+      if (moire_take_edge != take_edge)
+        fail($sformatf("bench error: the count was taken on cycle %0d, predicted %0d", moire_take_edge, take_edge));
+      if (moire_value == previous_count)
+        fail($sformatf("bench error: frame %0d has the count of the frame before, %0d", moire_frame, moire_value));
+      if (data !== 32'((offsets[i] > 0) ? moire_value : previous_count))
+        fail($sformatf("MOIRE_COUNT read %0d clocks from a take %s gave %0d, expected %0d", offsets[i],
+                       choose(on_edge, "on an axi_clk edge", "between axi_clk edges"), data,
+                       (offsets[i] > 0) ? moire_value : previous_count));
+      else
+        note($sformatf("MOIRE_COUNT read %0d clocks from a take %s gave the %s count, %0d", offsets[i],
+                       choose(on_edge, "on an axi_clk edge", "between axi_clk edges"),
+                       choose(offsets[i] > 0, "new", "previous"), data));
+    end
+  endtask
+
   task automatic run_regs();
     logic [31:0] data;
     bit completed;
@@ -492,6 +570,9 @@
     expect_status(7'h00, "after clearing all");
     check_register(REG_FRAME_COUNT);
     check_register(REG_LINE_COUNT);
+
+    // MOIRE_COUNT on the edges around its take
+    moire_edge_sweep();
   endtask
 
   // Reset pulse at a given cycle, a fraction of a period after its clk rise
@@ -505,6 +586,193 @@
     check_register(address);
   endtask
 
+  // Read MOIRE_COUNT in the first axi_clk cycle after the reset that ends now
+  task automatic moire_after_release(int expected, string context_text);
+    logic [31:0] data;
+    bit completed;
+    longint read_edge;
+    int errors_before;
+    errors_before = errors;
+    axi_read(REG_MOIRE_COUNT, 0, 0, 1'b1, data, completed, read_edge);
+    if (!completed)
+      fail($sformatf("%s: the read of MOIRE_COUNT did not complete", context_text));
+    else if (data !== 32'(expected))
+      fail($sformatf("%s: MOIRE_COUNT %0d, expected %0d", context_text, data, expected));
+    else if (errors == errors_before)
+      note($sformatf("%s: MOIRE_COUNT %0d as expected, read on cycle %0d, %0d clocks after the release", context_text,
+                     data, read_edge, read_edge - release_cycle));
+  endtask
+
+  // Wait for the model's record of a frame, and for the step of its vout_eof pair where asked
+  // The frames here have 8 lines, so that pair is pair 495 of step line 10.
+  task automatic wait_frame(int number, bit to_eof, output frame_record record, output longint eof_cycle);
+    int index;
+    int waited;
+    index = to_eof ? 10 * PAIRS + LAST_PAIR + lookahead : 0;
+    waited = 0;
+    while ((last_record == null || last_record.number != number || last_record.step_cycle.size() <= index)
+           && waited < 20000) begin
+      @(negedge clk);
+      waited++;
+    end
+    record = last_record;
+    eof_cycle = -1;
+    if (waited >= 20000)
+      fail($sformatf("bench error: frame %0d did not reach step %0d", number, index));
+    else if (to_eof)
+      eof_cycle = record.step_cycle[index] + latency_offset;
+  endtask
+
+  // Bench model's count of the output rows of a picture below the row given
+  function automatic int rows_moire_count(samples_t picture, int lines, settings_t value, int rows);
+    picture_model model;
+    int count;
+    model = new(lines, window);
+    foreach (picture[k])
+      model.sample[k] = picture[k];
+    model.run(value);
+    if (rows >= lines)
+      return model.moire_count();
+    count = 0;
+    for (int m = 0; m < rows; m++)
+      for (int c = FIRST_COLUMN; c <= LAST_COLUMN; c++) begin
+        int largest;
+        largest = 0;
+        for (int o = 0; o < 3; o++)
+          if (model.score[(m * COLUMNS + c) * 3 + o] > largest)
+            largest = model.score[(m * COLUMNS + c) * 3 + o];
+        if (largest >= MOIRE_SCORE)
+          count++;
+      end
+    return count;
+  endfunction
+
+  // MOIRE_COUNT against resets at the take of a count
+  // Every frame here counts a non-zero number that differs from the count before it, so that a
+  // read tells the previous, the new and the cleared count apart.
+  task automatic moire_reset_cases();
+    frame_record record;
+    longint eof_cycle;
+    samples_t picture;
+    int number;
+    int previous;
+    int dropped_count;
+    int partial_count;
+    int takes;
+
+    drain();
+    if (!latency_known)
+      fail("bench error: the latency is not known before the resets at a take");
+
+    // rst_n in the cycle of the vout_eof pair
+    // vout_valid falls with rst_n, so the take edge sees no eof pair and is the reset's first edge.
+    note("rst_n in the cycle of the vout_eof pair");
+    previous = moire_value;
+    takes = moire_takes;
+    number = frames_started + 1;
+    picture = picture_moire(8);
+    fork
+      begin
+        drive_frame(frame_of(picture, 8, HBLANK), -1);
+        video_idle(VBLANK - 1);
+      end
+      begin
+        wait_frame(number, 1'b1, record, eof_cycle);
+        dropped_count = rows_moire_count(picture, 8, record.candidate[0], 8);
+        if (previous == 0 || dropped_count == 0 || dropped_count == previous)
+          fail($sformatf("bench error: counts %0d before and %0d of the frame cannot be told from 0 or apart", previous,
+                         dropped_count));
+        note($sformatf("frame %0d counts %0d, MOIRE_COUNT holds %0d; rst_n in cycle %0d, that of its vout_eof pair",
+                       number, dropped_count, previous, eof_cycle));
+        reset_at(eof_cycle, 1'b1, 1'b0, 0.3);
+        moire_after_release(0, "after rst_n in the cycle of the vout_eof pair");
+      end
+    join
+    drain();
+    if (moire_takes != takes || record.checked)
+      fail("bench error: the frame cut off in the cycle of its vout_eof pair was taken");
+    if (record.out_value.size() != record.expected_pairs() - 1 || record.out_cycle[$] != eof_cycle - 1)
+      fail($sformatf("bench error: the reset did not come in the cycle of the vout_eof pair (%0d pairs out)",
+                     record.out_value.size()));
+
+    // axi_rst_n from 4 clocks before a take to 4 after it
+    note("axi_rst_n across the take of a count");
+    previous = moire_value;
+    number = frames_started + 1;
+    fork
+      send_picture(picture_busy(8, 50), 8);
+      begin
+        wait_frame(number, 1'b1, record, eof_cycle);
+        reset_at(eof_cycle - 3, 1'b0, 1'b1, 0.3);
+        if (moire_frame != number || moire_take_edge != eof_cycle + 1)
+          fail($sformatf("bench error: frame %0d was not taken on cycle %0d during axi_rst_n", number, eof_cycle + 1));
+        if (moire_value == 0 || moire_value == previous || moire_value == dropped_count)
+          fail($sformatf("bench error: frame %0d counts %0d, which cannot be told from the counts before it", number,
+                         moire_value));
+        note($sformatf("frame %0d taken on cycle %0d, axi_rst_n asserted in cycle %0d and released in cycle %0d",
+                       number, moire_take_edge, axi_reset_cycle, cycle));
+        moire_after_release(moire_value, "after axi_rst_n across a take");
+      end
+    join
+    drain();
+
+    // Both resets in mid-frame after four output rows, then a frame that counts from 0
+    note("both resets in mid-frame after four output rows");
+    previous = moire_value;
+    number = frames_started + 1;
+    picture = picture_busy(8, 51);
+    fork
+      begin
+        drive_frame(frame_of(picture, 8, HBLANK), -1);
+        video_idle(VBLANK - 1);
+      end
+      begin
+        wait_frame(number, 1'b0, record, eof_cycle);
+        partial_count = rows_moire_count(picture, 8, record.candidate[0], 4);
+        if (previous == 0 || partial_count == 0)
+          fail($sformatf("bench error: counts %0d before and %0d of four rows cannot be told from 0", previous,
+                         partial_count));
+        wait_negedge(record.sof_cycle + 7 * LINE_PERIOD + PAIRS / 2);
+        note($sformatf("frame %0d counts %0d in its first four rows, MOIRE_COUNT holds %0d", number, partial_count,
+                       previous));
+        reset_pulse(1'b1, 1'b1, 0.4);
+        moire_after_release(0, "after both resets in mid-frame");
+      end
+    join
+    drain();
+    send_picture(picture_busy(8, 52), 8);
+    drain();
+    if (moire_frame != number + 1 || moire_value == 0 || moire_value == previous)
+      fail($sformatf("bench error: frame %0d counts %0d, which cannot be told from %0d", number + 1, moire_value,
+                     previous));
+    expect_moire_count(moire_value, "the frame after both resets");
+
+    // rst_n in the cycle after the vout_eof pair
+    // The count is taken, and the reset clears it on the next edge, before any read can see it.
+    note("rst_n in the cycle after the vout_eof pair");
+    previous = moire_value;
+    number = frames_started + 1;
+    fork
+      send_picture(picture_busy(8, 53), 8);
+      begin
+        wait_frame(number, 1'b1, record, eof_cycle);
+        wait_negedge(eof_cycle);
+        #(0.1 * period_ns);
+        if (moire_frame != number || moire_take_edge != eof_cycle + 1)
+          fail($sformatf("bench error: frame %0d was not taken on cycle %0d", number, eof_cycle + 1));
+        if (moire_value == 0 || moire_value == previous)
+          fail($sformatf("bench error: frame %0d counts %0d, which cannot be told from %0d", number, moire_value,
+                         previous));
+        note($sformatf("frame %0d taken with %0d on cycle %0d; rst_n in the cycle that this edge starts", number,
+                       moire_value, moire_take_edge));
+        forgo_moire_read();
+        reset_pulse(1'b1, 1'b0, 0.3);
+        moire_after_release(0, "after rst_n in the cycle after the vout_eof pair");
+      end
+    join
+    drain();
+  endtask
+
   task automatic run_resets();
     settings_t value;
     logic [31:0] data;
@@ -512,7 +780,9 @@
     longint write_edge;
     longint read_edge;
     int results[$];
+    int kept;
     start_run(1'b1);
+    expect_moire_count(0, "after the reset from the random state");
 
     // Programmed frame after a reset from a random state
     apply_settings(threshold_set(1));
@@ -521,6 +791,8 @@
 
     // rst_n alone mid-frame, between address and data of a write, with a read during the reset
     note("rst_n alone in mid-frame and mid-write");
+    if (moire_value == 0)
+      fail("bench error: the first frame counts no moire sample, so the clear by rst_n cannot show");
     fork
       begin
         drive_frame(frame_of(picture_busy(8, 1), 8, HBLANK), -1);
@@ -543,6 +815,7 @@
         if (write_edge < reset_cycle + RESET_CYCLES)
           fail("the write's data was accepted during rst_n");
         read_after_release(REG_CTRL);
+        expect_moire_count(0, "after rst_n in mid-frame");
       end
     join
     drain();
@@ -553,10 +826,29 @@
     expect_status(7'h1 << IDLE_DATA, "after rst_n in mid-frame");
     check_register(REG_FRAME_COUNT);
 
+    // rst_n alone after four output rows of a moire frame clears the running count as well
+    note("rst_n alone after four output rows of a moire frame");
+    fork
+      begin
+        drive_frame(frame_of(picture_moire(8), 8, HBLANK), -1);
+        video_idle(VBLANK - 1);
+      end
+      begin
+        wait_negedge(cycle + 7 * LINE_PERIOD + PAIRS / 2);
+        reset_pulse(1'b1, 1'b0, 0.3);
+        expect_moire_count(0, "in the first cycle after rst_n");
+      end
+    join
+    drain();
+    send_picture(picture_busy(8, 7), 8);
+    drain();
+    expect_status(7'h1 << IDLE_DATA, "after rst_n late in a frame");
+
     // axi_rst_n alone mid-frame and mid-write: the frame goes on, the next runs with defaults
     note("axi_rst_n alone in mid-frame and mid-write");
     clear_all_status();
     apply_settings(threshold_set(3));
+    kept = moire_value;
     fork
       begin
         drive_frame(frame_of(picture_busy(8, 3), 8, HBLANK), -1);
@@ -572,6 +864,7 @@
         join
         read_after_release(REG_THRESHOLD);
         check_register(REG_CTRL);
+        expect_moire_count(kept, "after axi_rst_n alone");
       end
     join
     drain();
@@ -728,6 +1021,9 @@
     drain();
     check_register(REG_FRAME_COUNT);
     check_register(REG_LINE_COUNT);
+
+    // MOIRE_COUNT against resets at its take
+    moire_reset_cases();
   endtask
 
   // Send a frame with irregular input and check the status bits it sets
