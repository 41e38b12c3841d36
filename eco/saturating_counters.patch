diff --git a/doc/integration.rst b/doc/integration.rst
index 34967dc..305e06c 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -403,6 +403,18 @@ live (bit 1) and delay line filled (bit 2). The register map and the
 recommended values are in the Topminnow-RXFE interface, section Registers,
 and the behaviour of each register is in the Topminnow-RXFE specification.
 
+The loss counters ``LOST_WORDS`` (0xC4), ``FRAMES_DROPPED`` (0xCC) and
+``MIDAMBLE_MISSES`` (0xD0) stop at 0xFFFF, so a value of 0xFFFF tells you
+that the losses since the last core reset passed the counter's range.
+``FRAMES_SENT`` (0xC8) wraps, so take the difference of two reads modulo
+2^16.
+
+``LOST_WORDS`` cannot show a single long outage. Each gap is counted modulo
+2^14, the width of the ADC word count, so an outage of 16,384 words (about
+18 us of ``adc_dclk``) adds nothing and one of 18,000 words adds 1,616. If
+your system can lose that many words at once, it needs another way to detect
+the outage.
+
 Scan
 ----
 
diff --git a/doc/interface.rst b/doc/interface.rst
index da7fef2..76d4a76 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -169,8 +169,12 @@ Registers
 Configuration registers take effect in the core only when you write 1 to
 ``CONTROL.commit``, or when the core leaves reset. Every shadow register
 then loads at one ``clk_core`` edge. Status registers are read from the
-status snapshot, and counters are 16 bits wide, wrap, and are cleared by a
-``clk_core`` reset.
+status snapshot. The four counters are 16 bits wide and are cleared by a
+``clk_core`` reset. ``LOST_WORDS``, ``FRAMES_DROPPED`` and
+``MIDAMBLE_MISSES`` stop at 0xFFFF and hold it until that reset, while
+``FRAMES_SENT`` wraps. ``LOST_WORDS`` adds each gap in the 14-bit word
+sequence count at once, modulo 2^14, so a single outage of 16,384 words adds
+nothing and one of 18,000 words adds 1,616.
 
 .. list-table::
    :header-rows: 1
@@ -234,22 +238,22 @@ status snapshot, and counters are 16 bits wide, wrap, and are cleared by a
      - ``LOST_WORDS``
      - RO
      - 0
-     - words lost before the FIFO
+     - words lost before the FIFO, each gap modulo 2^14; stops at 0xFFFF
    * - 0xC8
      - ``FRAMES_SENT``
      - RO
      - 0
-     - frames whose last word has left
+     - frames whose last word has left; wraps
    * - 0xCC
      - ``FRAMES_DROPPED``
      - RO
      - 0
-     - frames dropped whole: buffer full or data-path clear
+     - frames dropped whole: buffer full or data-path clear; stops at 0xFFFF
    * - 0xD0
      - ``MIDAMBLE_MISSES``
      - RO
      - 0
-     - frames dropped for a missed midamble
+     - frames dropped for a missed midamble; stops at 0xFFFF
    * - 0xD4
      - ``PILOT_CONTROL``
      - RO
diff --git a/doc/specification.rst b/doc/specification.rst
index a21fe8f..64a89a8 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -109,8 +109,15 @@ empty, so it never fills in normal operation (0.9 words arrive per
 
 The core checks each word's sequence count against the previous word's count
 plus one (modulo 2^14). A difference ``d`` adds ``d`` to the ``LOST_WORDS``
-counter. The first word after any FIFO reset sets the expected count and
-counts nothing.
+counter in one step. When the sum would pass 0xFFFF, the counter takes
+0xFFFF and keeps it until a ``clk_core`` reset. The first word after any FIFO
+reset sets the expected count and counts nothing.
+
+Because the sequence count is 14 bits, ``d`` is the number of words lost in
+one gap modulo 2^14. An outage of 16,384 words adds nothing, and one of
+18,000 words adds 1,616. The stop at 0xFFFF therefore shows that many
+shorter gaps passed the counter's range, but a single outage of 16,384 words
+or more can leave the counter small or unchanged.
 
 FIFO reset handshake
 ~~~~~~~~~~~~~~~~~~~~
@@ -480,6 +487,12 @@ two ``clk_core`` periods. The snapshot and its phase registers have no reset
 and no forced enable, so a ``clk_core`` reset changes them only through the
 cleared status sources, at a coincident edge.
 
+The loss counters ``LOST_WORDS``, ``FRAMES_DROPPED`` and
+``MIDAMBLE_MISSES`` stop at 0xFFFF instead of wrapping, because a reader
+that polls them less often than they could wrap would otherwise read a small
+count after many losses. ``FRAMES_SENT`` is a running count and wraps from
+0xFFFF to 0. A ``clk_core`` reset clears all four.
+
 RTL freeze
 ----------
 
diff --git a/model/rxfe_model.py b/model/rxfe_model.py
index a73cf58..5446613 100755
--- a/model/rxfe_model.py
+++ b/model/rxfe_model.py
@@ -11,6 +11,7 @@ FRAME_LENGTH = 2048
 MIDAMBLE_END = 1039
 MIDAMBLE = 0x1B9E4C27D8A365F0
 HEADER_MAGIC = 0xF5A1
+COUNTER_TOP = 0xFFFF
 CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
 PILOT_FIR = (2, 5, 9, 16, 16, 9, 5, 2)
 W_MIN = 0x14000
@@ -32,6 +33,11 @@ def sat16(value):
     return max(-32768, min(32767, value))
 
 
+def count_up(count, amount=1):
+    # LOST_WORDS, FRAMES_DROPPED and MIDAMBLE_MISSES stop at 0xFFFF instead of wrapping
+    return min(count + amount, COUNTER_TOP)
+
+
 def sine(t):
     t &= 0xFFF
     h = t & 0x7FF
@@ -384,7 +390,7 @@ class FrameSync:
             self.misses = 0
             return ("midamble", position, metric, rotation)
         self.misses += 1
-        self.midamble_misses = (self.midamble_misses + 1) & 0xFFFF
+        self.midamble_misses = count_up(self.midamble_misses)
         if self.misses >= self.miss_limit:
             self.state = "SEARCH"
             self.misses = 0
@@ -419,7 +425,7 @@ class FrameBuffer:
         # drop the whole frame at an unread bank
         if position % 256 == 0 and self.unread[bank]:
             self.writing = False
-            self.frames_dropped = (self.frames_dropped + 1) & 0xFFFF
+            self.frames_dropped = count_up(self.frames_dropped)
             return "drop"
         self.memory[address] = ((symbol[1] & 0xFFFF) << 16) | (symbol[0] & 0xFFFF)
         return "write"
@@ -476,6 +482,7 @@ class FrameBuffer:
             if index == len(words):
                 self.current = None
                 self.ready.popleft()
+                # FRAMES_SENT is a running count and wraps
                 self.frames_sent = (self.frames_sent + 1) & 0xFFFF
 
 
@@ -645,11 +652,14 @@ class Rxfe:
 
 
 def lost_words(counts):
+    # Each gap is taken modulo 2^14, the width of the word sequence count, so a
+    # gap of 16,384 words adds 0 and one of 18,000 adds 1,616. The sum stops at
+    # 0xFFFF.
     lost = 0
     expected = None
     for count in counts:
         if expected is not None:
-            lost = (lost + ((count - expected) & 0x3FFF)) & 0xFFFF
+            lost = count_up(lost, (count - expected) & 0x3FFF)
         expected = (count + 1) & 0x3FFF
     return lost
 
diff --git a/rtl/rxfe_fifo_read_control.sv b/rtl/rxfe_fifo_read_control.sv
index a978283..fbd75a9 100644
--- a/rtl/rxfe_fifo_read_control.sv
+++ b/rtl/rxfe_fifo_read_control.sv
@@ -28,6 +28,7 @@ module rxfe_fifo_read_control (
     logic [13:0] expected_sequence;
     logic        expecting_first;
     logic [13:0] sequence_gap;
+    logic [16:0] lost_words_sum;
 
     // Synchronise the write side's state
     rxfe_bit_sync reset_state_sync (
@@ -121,12 +122,14 @@ module rxfe_fifo_read_control (
         end
     end
 
-    // Count lost words
+    // Count lost words, stopping at 0xFFFF: the sum's carry selects all ones
+    assign lost_words_sum = {1'b0, lost_words} + {3'b000, sequence_gap};
+
     always_ff @(posedge clk) begin
         if (reset) begin
             lost_words <= '0;
         end else begin
-            lost_words <= lost_words + {2'b00, sequence_gap};
+            lost_words <= lost_words_sum[16] ? 16'hFFFF : lost_words_sum[15:0];
         end
     end
 
diff --git a/rtl/rxfe_frame_sync.sv b/rtl/rxfe_frame_sync.sv
index eb6b6e9..a6db4f1 100644
--- a/rtl/rxfe_frame_sync.sv
+++ b/rtl/rxfe_frame_sync.sv
@@ -252,12 +252,16 @@ module rxfe_frame_sync (
 
     assign tracking = state == TRACK;
 
-    // Count misses until the next core reset
+    // Count misses until the next core reset, stopping at 0xFFFF
+    logic [16:0] midamble_misses_sum;
+
+    assign midamble_misses_sum = {1'b0, midamble_misses} + 17'd1;
+
     always_ff @(posedge gated_clk) begin
         if (rst) begin
             midamble_misses <= '0;
         end else if (!clear && midamble_missed) begin
-            midamble_misses <= midamble_misses + 16'd1;
+            midamble_misses <= midamble_misses_sum[16] ? 16'hFFFF : midamble_misses_sum[15:0];
         end
     end
 
diff --git a/rtl/rxfe_frame_writer.sv b/rtl/rxfe_frame_writer.sv
index 7fe913c..54a9d8d 100644
--- a/rtl/rxfe_frame_writer.sv
+++ b/rtl/rxfe_frame_writer.sv
@@ -121,12 +121,16 @@ module rxfe_frame_writer (
         end
     end
 
-    // Count frames dropped for a full buffer or a clear
+    // Count frames dropped for a full buffer or a clear, stopping at 0xFFFF
+    logic [16:0] frames_dropped_sum;
+
+    assign frames_dropped_sum = {1'b0, frames_dropped} + 17'd1;
+
     always_ff @(posedge gated_clk) begin
         if (rst) begin
             frames_dropped <= '0;
         end else if (clear ? active : bank_full) begin
-            frames_dropped <= frames_dropped + 16'd1;
+            frames_dropped <= frames_dropped_sum[16] ? 16'hFFFF : frames_dropped_sum[15:0];
         end
     end
 
diff --git a/tb/rxfe_tb.sv b/tb/rxfe_tb.sv
index b72d80f..db2b355 100644
--- a/tb/rxfe_tb.sv
+++ b/tb/rxfe_tb.sv
@@ -11,6 +11,7 @@ module rxfe_tb;
     localparam int MAX_CONFIG = 256;
     localparam int STATUS_ENTRIES = 5;
     localparam int STEP_ENTRIES = 16;
+    localparam int MAX_OUTAGES = 16;
     localparam int ERROR_LIMIT = 40;
     localparam real SCAN_PERIOD_NS = 10.0;
 
@@ -48,6 +49,7 @@ module rxfe_tb;
     localparam int ADC_WORDS = 1;
     localparam int ADC_RANDOM = 2;
     localparam int ADC_RANDOM_GAPS = 3;
+    localparam int ADC_RANDOM_WORDS = 4;
 
     localparam int TREADY_HIGH = 0;
     localparam int TREADY_LOW = 1;
@@ -107,6 +109,7 @@ module rxfe_tb;
     // Run settings
     string test_name = "workload";
     string scenario = "";
+    string cases_dir = "tests/cases";
     int seed = 1;
     real period_ns = 1.0;
     real cfg_period_ns = 2.0;
@@ -118,6 +121,7 @@ module rxfe_tb;
     real deadline_ns = 1.0e6;
     int errors = 0;
     longint core_cycle = 0;
+    bit core_clock_enable = 1'b1;
     bit adc_clock_enable = 1'b1;
 
     // Scenario data
@@ -178,6 +182,7 @@ module rxfe_tb;
     // Clocks
     task automatic run_core_clocks();
         forever begin
+            wait (core_clock_enable);
             #(period_ns / 2.0);
             clk_core = 1'b1;
             clk_cfg = ~clk_cfg;
@@ -272,6 +277,17 @@ module rxfe_tb;
                 if (adc_valid)
                     adc_words_driven++;
             end
+            ADC_RANDOM_WORDS: begin
+                if (adc_index < adc_end) begin
+                    adc_data = random_next();
+                    adc_valid = 1'b1;
+                    adc_index++;
+                    adc_words_driven++;
+                end else begin
+                    adc_valid = 1'b0;
+                    adc_mode = ADC_IDLE;
+                end
+            end
             default: begin
                 adc_valid = 1'b0;
             end
@@ -416,7 +432,7 @@ module rxfe_tb;
     // Scenario files
     task automatic load_scenario(input string name);
         string directory;
-        directory = {"tests/cases/", name, "/"};
+        directory = {cases_dir, "/", name, "/"};
         for (int i = 0; i < MAX_WORDS; i++)
             adc_words[i] = 33'h1_0000_0000;
         for (int i = 0; i < MAX_STREAM; i++)
@@ -460,7 +476,7 @@ module rxfe_tb;
             fail($sformatf("scenario %s has no ADC words", name));
         if (stream_count % FRAME_WORDS != 0)
             fail($sformatf("scenario %s: expected stream of %0d words is not whole frames", name, stream_count));
-        $display("[bench] scenario %s: %0d ADC words, %0d configuration writes, %0d expected frames", name,
+        $display("[bench] scenario %s: %0d ADC words, %0d configuration writes, %0d expected frames", directory,
                  word_count, config_count, frame_count);
 
         // Allow the run about three times the time that its words take
@@ -973,6 +989,79 @@ module rxfe_tb;
         check_register(REG_STATUS, 32'h0000_0005, 32'h0, "STATUS");
     endtask
 
+    // Sequence gaps
+    logic [88:0] outages [MAX_OUTAGES];
+    int outage_count = 0;
+
+    task automatic load_outages(input string name);
+        string path;
+        path = {cases_dir, "/", name, "/outages.hex"};
+        for (int i = 0; i < MAX_OUTAGES; i++)
+            outages[i] = {1'b1, 88'h0};
+        $readmemh(path, outages);
+        outage_count = 0;
+        while (outage_count < MAX_OUTAGES && !outages[outage_count][88])
+            outage_count++;
+        if (outage_count == 0)
+            fail($sformatf("%s has no outages", path));
+        $display("[bench] %0d clk_core outages from %s", outage_count, path);
+    endtask
+
+    task automatic send_random_words(input int count);
+        adc_index = 0;
+        adc_end = count;
+        adc_mode = ADC_RANDOM_WORDS;
+    endtask
+
+    // Stop clk_core and clk_cfg while the ADC sends, then restart them and send a few more words.
+    // The FIFO must be empty when the clocks stop, so that it keeps exactly its 32 words and drops the rest.
+    task automatic core_outage(input int stopped_words, input int running_words);
+        @(posedge core_clock);
+        #(core_drive_ns);
+        core_clock_enable = 1'b0;
+        send_random_words(stopped_words);
+        wait_words_sent();
+
+        // Let the last word reach the write side's full check before the read pointer moves again
+        repeat (8) @(posedge adc_clock);
+        core_clock_enable = 1'b1;
+        repeat (100) @(posedge core_clock);
+
+        // Send the words that carry the gap
+        send_random_words(running_words);
+        wait_words_sent();
+        repeat (100) @(posedge core_clock);
+    endtask
+
+    // Count sequence gaps up to and past the top of LOST_WORDS, and after a core reset
+    task automatic check_lost_words(input string name);
+        logic [31:0] expected;
+        longint words;
+        int stopped_words;
+        int running_words;
+        load_outages(name);
+        words = 0;
+        for (int i = 0; i < outage_count; i++)
+            words += outages[i][79:56] + outages[i][55:32];
+        deadline_ns = $realtime + 3.0 * words * adc_period_ns + 200000.0;
+        mon_mode = MON_FORBID;
+        for (int i = 0; i < outage_count; i++) begin
+            stopped_words = int'(outages[i][79:56]);
+            running_words = int'(outages[i][55:32]);
+            expected = outages[i][31:0];
+            if (outages[i][87:80] != 8'h0) begin
+                $display("[bench] core reset before outage %0d", i);
+                core_reset_pulse();
+                wait_fifo_live();
+                compare_status(REG_LOST_WORDS, "LOST_WORDS", 32'h0);
+            end
+            $display("[bench] outage %0d: %0d ADC words with clk_core stopped, then %0d with it running", i,
+                     stopped_words, running_words);
+            core_outage(stopped_words, running_words);
+            compare_status(REG_LOST_WORDS, "LOST_WORDS", expected);
+        end
+    endtask
+
     task automatic test_clock_stop();
         logic [31:0] data;
         start_scenario(scenario == "" ? "short" : scenario);
@@ -1001,6 +1090,9 @@ module rxfe_tb;
         wait_fifo_live();
         run_scenario(0);
         check_status(0, 0);
+
+        // Lose words while clk_core is stopped and adc_dclk runs
+        check_lost_words("lost_words");
     endtask
 
     task automatic test_backpressure();
@@ -1655,6 +1747,7 @@ module rxfe_tb;
     initial begin
         void'($value$plusargs("test=%s", test_name));
         void'($value$plusargs("scenario=%s", scenario));
+        void'($value$plusargs("cases=%s", cases_dir));
         void'($value$plusargs("seed=%d", seed));
         void'($value$plusargs("period_ns=%f", period_ns));
         random_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 0469644..0c72696 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -9,6 +9,10 @@ generated, with the test signal from ``model/waveform.py``, by
 with ``python3 tests/cases/gen_vectors.py`` (or name one case as an argument)
 and expect no change unless the model or the generator has changed.
 
+The testbench reads the folders from ``tests/cases`` below the directory it
+runs in. To use another copy, give the folder that holds the cases with
+``+cases=DIR``.
+
 Files
 -----
 
@@ -34,6 +38,11 @@ Files
    * - ``expected_steps.hex``
      - 8 hex digits
      - the step ``W`` of each of the last 16 back-half beats, oldest first
+   * - ``outages.hex``
+     - 22 hex digits, ``{reset[7:0], stopped[23:0], running[23:0],
+       lost[31:0]}``
+     - ``clk_core`` outages of the ``lost_words`` case, one a line (see
+       `Sequence gaps`_)
 
 Running a case
 --------------
@@ -148,6 +157,54 @@ line about 19 times. The recommended set is ``PILOT_FREQ`` 0x5555_5555,
 matched filter at 2 samples per symbol with its centre tap at 0x7FFF, which
 puts the symbols near +-6,000.
 
-The cases do not exercise ``LOST_WORDS`` or any reset in mid-run. The model's
-``lost_words`` function gives the expected count from the 14-bit sequence
-counts if you drop words on purpose.
+The signal cases do not exercise ``LOST_WORDS`` or any reset in mid-run.
+
+Sequence gaps
+-------------
+
+Words are lost only when the sample FIFO is full, which needs a stalled
+``clk_core``. The ``lost_words`` case holds no signal, only a list of
+outages, which the ``clock_stop`` run plays after its scenario. For each
+line of ``outages.hex``:
+
+#. If ``reset`` is 1, pulse ``core_rst_n``, wait until ``STATUS`` shows the
+   FIFO live and check that ``LOST_WORDS`` reads 0.
+#. With the FIFO empty, stop ``clk_core`` and ``clk_cfg`` together and send
+   ``stopped`` words while ``adc_dclk`` runs. The FIFO keeps its 32 words
+   and drops the rest.
+#. Restart the clocks, let the FIFO drain and send ``running`` more words.
+   The first of them carries the gap.
+#. Read ``LOST_WORDS`` and compare it with ``lost``.
+
+The FIFO must be empty when the clocks stop, and every word must have
+reached the write side's full check before they restart. Otherwise the FIFO
+keeps one word more or less and the count is off by one.
+
+The generator builds the sequence counts that the core reads and takes
+``lost`` from the model's ``lost_words`` function. Each gap counts modulo
+2^14 and the sum stops at 0xFFFF:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Outage
+     - Words dropped
+     - ``LOST_WORDS``
+   * - 0 to 3
+     - 16,000 each
+     - 16,000, 32,000, 48,000, 64,000
+   * - 4
+     - 1,534
+     - 65,534
+   * - 5
+     - 5
+     - 65,535 (a wrapping counter reads 3)
+   * - 6
+     - 1
+     - 65,535
+   * - 7, after a core reset
+     - 16,384
+     - 0
+   * - 8
+     - 18,000
+     - 1,616
diff --git a/tests/cases/gen_vectors.py b/tests/cases/gen_vectors.py
index 73b5e29..0bb1fd4 100755
--- a/tests/cases/gen_vectors.py
+++ b/tests/cases/gen_vectors.py
@@ -69,6 +69,25 @@ SCENARIOS = {
 }
 
 
+# Sequence gaps for the clock_stop run. Each outage is (core reset before it, ADC words sent while
+# clk_core is stopped, words sent once it runs again). The FIFO is empty when clk_core stops, so it
+# keeps FIFO_DEPTH words of each outage and drops the rest.
+FIFO_DEPTH = 32
+OUTAGES = {
+    "lost_words": [
+        (False, 16000 + FIFO_DEPTH, 8),
+        (False, 16000 + FIFO_DEPTH, 8),
+        (False, 16000 + FIFO_DEPTH, 8),
+        (False, 16000 + FIFO_DEPTH, 8),
+        (False, 1534 + FIFO_DEPTH, 8),
+        (False, 5 + FIFO_DEPTH, 8),
+        (False, 1 + FIFO_DEPTH, 8),
+        (True, 16384 + FIFO_DEPTH, 8),
+        (False, 18000 + FIFO_DEPTH, 8),
+    ],
+}
+
+
 def make_signal(settings, words):
     arguments = dict(settings)
     step_symbol = arguments.pop("step_symbol", None)
@@ -171,11 +190,39 @@ def build(name, scenario):
         " ".join("%s=%08x" % item for item in status.items())))
 
 
+def build_outages(name, outages):
+    lines = []
+    counts = []
+    sequence = 0
+    for reset, stopped, running in outages:
+        # a core reset clears LOST_WORDS and restarts the FIFO and its word count
+        if reset:
+            counts = []
+            sequence = 0
+        kept = min(stopped, FIFO_DEPTH)
+        counts += [(sequence + index) & 0x3FFF for index in range(kept)]
+        sequence += stopped
+        counts += [(sequence + index) & 0x3FFF for index in range(running)]
+        sequence += running
+        lines.append((int(reset), stopped, running, rxfe_model.lost_words(counts)))
+
+    folder = os.path.join(HERE, name)
+    os.makedirs(folder, exist_ok=True)
+    with open(os.path.join(folder, "outages.hex"), "w") as handle:
+        for line in lines:
+            handle.write("%02x%06x%06x%08x\n" % line)
+    print("%-13s %d outages  LOST_WORDS %s" % (
+        name, len(lines), " ".join("%d" % line[3] for line in lines)))
+
+
 def main():
-    names = sys.argv[1:] or list(SCENARIOS)
+    names = sys.argv[1:] or list(SCENARIOS) + list(OUTAGES)
     for name in names:
         print("generating %s" % name)
-        build(name, SCENARIOS[name])
+        if name in OUTAGES:
+            build_outages(name, OUTAGES[name])
+        else:
+            build(name, SCENARIOS[name])
     return 0
 
 
diff --git a/tests/cases/lost_words/outages.hex b/tests/cases/lost_words/outages.hex
new file mode 100644
index 0000000..9fe1e00
--- /dev/null
+++ b/tests/cases/lost_words/outages.hex
@@ -0,0 +1,9 @@
+00003ea000000800003e80
+00003ea000000800007d00
+00003ea00000080000bb80
+00003ea00000080000fa00
+0000061e0000080000fffe
+000000250000080000ffff
+000000210000080000ffff
+0100402000000800000000
+0000467000000800000650
