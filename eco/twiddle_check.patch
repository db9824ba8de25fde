diff --git a/model/csic_model.py b/model/csic_model.py
index a54b75b..b6b24ac 100644
--- a/model/csic_model.py
+++ b/model/csic_model.py
@@ -33,11 +33,13 @@ TWIDDLE = 2
 EIGEN = 3
 
 TWIDDLE_DEPTH = 64
+TWIDDLE_COUNT_MAX = 20
 
 # Report status
 STATUS_OK = 0
 STATUS_CONFIG = 1
 STATUS_LENGTH = 2
+STATUS_TABLE = 3
 
 
 def rnd(x, k):
@@ -565,6 +567,7 @@ class Stream:
     def __init__(self, record=False):
         self.config = None
         self.twiddles = [None] * TWIDDLE_DEPTH
+        self.n_tw = 0
         self.record = record
         self.reports = []
         self._state = "header"
@@ -572,8 +575,9 @@ class Stream:
         self._data = []
 
     def reset_core(self):
-        # Twiddles survive a reset, the configuration and a packet in progress do not
+        # Twiddles survive a reset but cannot be used until the next twiddle packet
         self.config = None
+        self.n_tw = 0
         self._state = "header"
         self._index = 0
         self._data = []
@@ -587,6 +591,7 @@ class Stream:
             if self._index < TWIDDLE_DEPTH:
                 self.twiddles[self._index] = (signed(data, 14), signed(data >> 14, 14))
             self._index += 1
+            self.n_tw = min(self._index, TWIDDLE_COUNT_MAX)
         elif self._state == "eigen":
             self._index += 1
             if self._index <= self.config.eigen_beats:
@@ -614,6 +619,7 @@ class Stream:
         elif kind == TWIDDLE:
             state = "twiddle"
             self._index = 0
+            self.n_tw = 0
         elif kind == EIGEN and self.config is not None:
             state = "eigen"
             self._index = 0
@@ -648,9 +654,13 @@ class Stream:
                         "beats": self._index, "expected": cfg.eigen_beats, "words": words})
             return words
 
-        missing = [k for k in range(cfg.n3) if self.twiddles[k] is None]
-        if missing:
-            raise ValueError(f"twiddles {missing} used before any twiddle packet loaded them")
+        # refuse a twiddle table of another length
+        if self.n_tw != cfg.n3:
+            words = error_words(cfg.rank - 1, STATUS_TABLE, cfg.tag)
+            self._note({"status": STATUS_TABLE, "config": cfg.as_dict(),
+                        "twiddles": self.n_tw, "expected": cfg.n3, "words": words})
+            return words
+
         ev = decode_eigen(cfg, self._data)
         result = report(cfg, ev, self.twiddles[:cfg.n3])
         self._note(dict(result, status=STATUS_OK, eigenvectors=ev))
@@ -664,6 +674,9 @@ class Stream:
 
 # Case files
 
+RESET_NOTE = "// core reset before segment "
+
+
 def read_beats(path):
     beats = []
     for line in Path(path).read_text().splitlines():
@@ -685,6 +698,34 @@ def read_words(path):
     return words
 
 
+def read_segments(path):
+    # read (beats, words) for each segment, and the segments that follow a core reset
+    numbers = []
+    resets = []
+    for line in Path(path).read_text().splitlines():
+        if line.startswith(RESET_NOTE):
+            resets.append(int(line[len(RESET_NOTE):]))
+            continue
+        line = line.split("//")[0].strip()
+        if line:
+            numbers.append(int(line, 16))
+    count = numbers[0]
+    segments = list(zip(numbers[1:2 * count + 1:2], numbers[2:2 * count + 2:2]))
+    return segments, resets
+
+
+def replay(beats, segments, resets, stream):
+    # run the segments in order, with a core reset where the case has one
+    words = []
+    position = 0
+    for index, (count, _) in enumerate(segments):
+        if index in resets:
+            stream.reset_core()
+        words += stream.run(beats[position:position + count])
+        position += count
+    return words
+
+
 def encode_word(word):
     data, last, part, bits, tag = word
     return (tag << 40) | (bits << 34) | (part << 33) | (last << 32) | data
@@ -704,8 +745,9 @@ def main(argv):
         return 2
     command, name = argv
     beats = read_beats(_case_path(name, ".in.hex"))
+    segments, resets = read_segments(_case_path(name, ".len.hex"))
     stream = Stream(record=(command == "dump"))
-    words = stream.run(beats)
+    words = replay(beats, segments, resets, stream)
 
     if command == "dump":
         json.dump(stream.reports, sys.stdout, indent=1)
diff --git a/model/tests/test_cases.py b/model/tests/test_cases.py
index f192d97..46ed300 100644
--- a/model/tests/test_cases.py
+++ b/model/tests/test_cases.py
@@ -5,7 +5,8 @@ from pathlib import Path
 
 import pytest
 
-from model.csic_model import Config, Stream, encode_word, group_select, read_beats, read_words
+from model.csic_model import (RESET_NOTE, Config, Stream, encode_word, group_select, read_beats,
+                              read_segments, read_words, replay)
 
 ROOT = Path(__file__).resolve().parents[2]
 CASES = ROOT / "tests" / "cases"
@@ -18,7 +19,7 @@ BUILT = {case.name: case for case in gen_cases.build()}
 def numbers(path):
     lines = path.read_text().splitlines()
     assert lines[0] == gen_cases.HEADER.strip()
-    return [int(line, 16) for line in lines[1:]]
+    return [int(line, 16) for line in lines[1:] if not line.startswith(RESET_NOTE)]
 
 
 @pytest.mark.parametrize("name", sorted(BUILT))
@@ -34,13 +35,15 @@ def test_files_match_the_generator(name):
     assert lengths[0] == len(case.segments)
     assert lengths[1::2] == [len(segment[0]) for segment in case.segments]
     assert lengths[2::2] == [len(segment[1]) for segment in case.segments]
+    assert read_segments(CASES / f"{name}.len.hex")[1] == case.resets
 
 
 @pytest.mark.parametrize("name", sorted(BUILT))
 def test_stream_reproduces_the_files(name):
     beats = read_beats(CASES / f"{name}.in.hex")
     expected = read_words(CASES / f"{name}.out.hex")
-    assert [encode_word(word) for word in Stream().run(beats)] == \
+    segments, resets = read_segments(CASES / f"{name}.len.hex")
+    assert [encode_word(word) for word in replay(beats, segments, resets, Stream())] == \
         [encode_word(word) for word in expected]
     for line in (CASES / f"{name}.in.hex").read_text().splitlines()[1:]:
         assert len(line) == 17
@@ -55,12 +58,15 @@ def test_case_contents():
         statuses[name] = [(word[0] >> 20) & 3 for word in words if word[2] == 0]
     assert statuses["workload"] == [0, 0, 0]
     assert statuses["excluded"].count(1) == len(gen_cases.EXCLUDED)
-    assert statuses["excluded"].count(2) == 3
-    assert statuses["excluded"].count(0) == 2
-    assert statuses["unknown"] == [0]
+    assert statuses["excluded"].count(2) == 6
+    assert statuses["excluded"].count(3) == 2
+    assert statuses["excluded"].count(0) == 3
+    assert statuses["excluded"][-6:] == [2, 2, 3, 2, 3, 0]
+    assert statuses["unknown"] == [3, 3, 3, 3, 0, 3, 3, 0]
+    assert statuses["reset_core"] == [0, 0, 3, 0, 3, 0]
+    assert BUILT["reset_core"].resets == [2, 5]
     assert all(set(statuses[name]) == {0} for name in
-               ("mixed", "l6", "weak_layer", "four_port", "geometries", "reset_core", "reset_fab",
-                "beam_tie"))
+               ("mixed", "l6", "weak_layer", "four_port", "geometries", "reset_fab", "beam_tie"))
 
 
 def test_command_line(capsys):
diff --git a/model/tests/test_stream.py b/model/tests/test_stream.py
index f26b5db..eeef7e3 100644
--- a/model/tests/test_stream.py
+++ b/model/tests/test_stream.py
@@ -111,24 +111,37 @@ def test_later_configuration_wins():
     assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))
 
 
-def test_twiddles_persist_and_stop_at_64():
-    cfg = Config.from_fields(*SMALL, tag=9)
-    ev = small_eigen(cfg, 7)
+def test_twiddles_stop_at_64():
     rng = random.Random(9)
     values = twiddle_values(4) + [(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192))
                                   for _ in range(66)]
     stream = Stream()
     stream.run(twiddle_packet(values))
     assert stream.twiddles == values[:64]
+    assert stream.n_tw == 20
 
-    # a core reset keeps them but drops the configuration
-    stream.run(config_beats(*SMALL, 9))
-    stream.reset_core()
-    assert stream.run(eigen_beats(cfg, ev)) == []
-    stream.run(config_beats(*SMALL, 9))
+
+def test_twiddles_persist_across_configurations():
+    cfg = Config.from_fields(2, 1, 4, 2, tag=9)
+    ev = small_eigen(cfg, 7)
+    stream = Stream()
+    stream.run(config_beats(*SMALL, 8) + twiddle_beats(4))
+
+    # a later configuration of the same N3 needs no new table
+    stream.run(config_beats(2, 1, 4, 2, 9))
     assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))
 
 
+def test_core_reset_keeps_twiddles_and_drops_configuration():
+    cfg = Config.from_fields(*SMALL, tag=9)
+    stream = Stream()
+    stream.run(config_beats(*SMALL, 9) + twiddle_beats(4))
+    stream.reset_core()
+    assert stream.config is None
+    assert stream.twiddles[:4] == twiddle_values(4)
+    assert stream.run(eigen_beats(cfg, small_eigen(cfg, 7))) == []
+
+
 def test_loaded_twiddles_are_used_as_given():
     cfg = Config.from_fields(*SMALL, tag=10)
     ev = small_eigen(cfg, 8)
diff --git a/model/tests/test_table_length.py b/model/tests/test_table_length.py
new file mode 100644
index 0000000..c950e19
--- /dev/null
+++ b/model/tests/test_table_length.py
@@ -0,0 +1,169 @@
+# Twiddle table length check
+
+import random
+
+import pytest
+
+from model.csic_model import (Config, Stream, config_beats, eigen_beats, report_words,
+                              twiddle_beats, twiddle_packet, twiddle_values)
+
+SMALL = (1, 1, 4, 1)
+
+
+def small_eigen(cfg, seed):
+    rng = random.Random(seed)
+    return [[[(rng.randint(-20000, 20000), rng.randint(-20000, 20000))
+              for _ in range(cfg.ports)] for _ in range(cfg.rank)] for _ in range(cfg.n3)]
+
+
+def eigen_packet(data_beats):
+    beats = [(3 << 60, 1 if data_beats == 0 else 0)]
+    beats += [(k * 0x0101010101, 1 if k == data_beats - 1 else 0) for k in range(data_beats)]
+    return beats
+
+
+def table(n3, count, seed=0):
+    # Keep the right twiddles where the packet has them, so only its length is wrong
+    rng = random.Random(seed)
+    values = twiddle_values(n3)[:count]
+    values += [(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192))
+               for _ in range(count - len(values))]
+    return twiddle_packet(values)
+
+
+def assert_refused(words, rank_field, tag):
+    assert len(words) == 1
+    data, last, part, bits, word_tag = words[0]
+    assert (last, part, bits, word_tag) == (1, 0, 32, tag)
+    assert (data >> 30, (data >> 22) & 255, (data >> 20) & 3, (data >> 10) & 1023) == \
+        (rank_field, 0, 3, 0)
+    assert data & 1023 == 0
+
+
+@pytest.mark.parametrize("count", [0, 3, 4, 5, 19, 20, 64, 65, 70])
+def test_table_must_have_exactly_n3_beats(count):
+    cfg = Config.from_fields(*SMALL, tag=40)
+    ev = small_eigen(cfg, count)
+    stream = Stream()
+
+    # start from a good table, so that the packet under test must replace it
+    stream.run(config_beats(*SMALL, 40) + twiddle_beats(4))
+    assert stream.n_tw == 4
+    stream.run(table(4, count, seed=count))
+    assert stream.n_tw == min(count, 20)
+
+    words = stream.run(eigen_beats(cfg, ev))
+    if count == 4:
+        assert words == report_words(cfg, ev, twiddle_values(4))
+    else:
+        assert_refused(words, 0, 40)
+    assert stream.config.tag == 40
+
+
+def test_count_saturates_at_20():
+    cfg = Config.from_fields(1, 1, 19, 1, tag=41)
+    ev = small_eigen(cfg, 41)
+    stream = Stream()
+    stream.run(config_beats(1, 1, 19, 1, 41))
+
+    # 51 beats would wrap a 5-bit count to 19
+    for count in (20, 21, 51, 64):
+        stream.run(table(19, count))
+        assert stream.n_tw == 20
+        assert_refused(stream.run(eigen_beats(cfg, ev)), 0, 41)
+
+    stream.run(twiddle_beats(19))
+    assert stream.n_tw == 19
+    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(19))
+
+
+def test_header_with_last_gives_an_empty_table():
+    cfg = Config.from_fields(*SMALL, tag=42)
+    stream = Stream()
+    stream.run(config_beats(*SMALL, 42) + twiddle_beats(4))
+    assert stream.run([(2 << 60, 1)]) == []
+    assert stream.n_tw == 0
+    assert_refused(stream.run(eigen_beats(cfg, small_eigen(cfg, 42))), 0, 42)
+
+
+def test_new_n3_without_twiddles_is_refused():
+    stream = Stream()
+    stream.run(config_beats(*SMALL, 43) + twiddle_beats(4))
+    for n3 in (5, 3):
+        cfg = Config.from_fields(1, 1, n3, 1, tag=44)
+        stream.run(config_beats(1, 1, n3, 1, 44))
+        assert_refused(stream.run(eigen_beats(cfg, small_eigen(cfg, n3))), 0, 44)
+        assert stream.n_tw == 4
+
+    # going back to N3 = 4 uses the table loaded before
+    cfg = Config.from_fields(1, 2, 4, 2, tag=45)
+    ev = small_eigen(cfg, 45)
+    stream.run(config_beats(1, 2, 4, 2, 45))
+    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))
+
+
+def test_core_reset_clears_the_count():
+    cfg = Config.from_fields(*SMALL, tag=46)
+    ev = small_eigen(cfg, 46)
+    stream = Stream()
+    stream.run(config_beats(*SMALL, 46) + twiddle_beats(4))
+    stream.reset_core()
+    assert stream.n_tw == 0
+
+    # the configuration has gone, so it comes first
+    stream.run(config_beats(*SMALL, 46))
+    assert_refused(stream.run(eigen_beats(cfg, ev)), 0, 46)
+    stream.run(twiddle_beats(4))
+    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))
+
+
+def test_core_reset_within_a_twiddle_packet():
+    cfg = Config.from_fields(*SMALL, tag=47)
+    ev = small_eigen(cfg, 47)
+    stream = Stream()
+    stream.run(config_beats(*SMALL, 47))
+
+    # stop a long packet after exactly N3 beats
+    stream.run(table(4, 30)[:5])
+    assert stream.n_tw == 4
+    stream.reset_core()
+    assert stream.n_tw == 0
+
+    # the next beat is a header again
+    stream.run(config_beats(*SMALL, 47))
+    assert stream.config.tag == 47
+    assert_refused(stream.run(eigen_beats(cfg, ev)), 0, 47)
+    stream.run(twiddle_beats(4))
+    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))
+
+
+def test_length_error_wins_over_the_table_check():
+    cfg = Config.from_fields(0, 2, 4, 1, tag=48)
+    ev = small_eigen(cfg, 48)
+    stream = Stream()
+    stream.run(config_beats(0, 2, 4, 1, 48) + table(4, 3))
+    for count in (cfg.eigen_beats - 1, cfg.eigen_beats + 1, 0):
+        words = stream.run(eigen_packet(count))
+        assert len(words) == 1
+        assert words[0][1:] == (1, 0, 32, 48)
+        assert (words[0][0] >> 20) & 3 == 2
+
+    # the right length then meets the table check, and neither error changes the state
+    assert_refused(stream.run(eigen_beats(cfg, ev)), 1, 48)
+    assert stream.n_tw == 3
+    assert stream.config.tag == 48
+    stream.run(twiddle_beats(4))
+    assert stream.run(eigen_beats(cfg, ev)) == report_words(cfg, ev, twiddle_values(4))
+
+
+def test_no_configuration_discards_the_packet():
+    cfg = Config.from_fields(*SMALL)
+    stream = Stream()
+    stream.run(table(4, 3))
+    assert stream.run(eigen_beats(cfg, small_eigen(cfg, 49))) == []
+
+    # a rejected configuration leaves none either
+    words = stream.run(config_beats(0, 1, 4, 3, 49))
+    assert [(word[0] >> 20) & 3 for word in words] == [1]
+    assert stream.run(eigen_beats(cfg, small_eigen(cfg, 50))) == []
+    assert stream.run(eigen_packet(3)) == []
diff --git a/rtl/ingress/csic_ingress.sv b/rtl/ingress/csic_ingress.sv
index eb3e02a..b9f0c02 100644
--- a/rtl/ingress/csic_ingress.sv
+++ b/rtl/ingress/csic_ingress.sv
@@ -86,6 +86,9 @@ module csic_ingress
   logic        eigen_error;
   logic        reject;
   logic        cfg_valid;
+  logic [4:0]  n_tw;
+  logic        table_match;
+  logic        table_error;
 
   // Buffer two beats at the pins
   assign ev_ready = ready_q & ~rst;
@@ -150,6 +153,10 @@ module csic_ingress
                                             || (state == HEADER && beat_type == 4'd3 && cfg_valid));
   assign reject = !stall && check[2] && !legal_q;
 
+  // Refuse a report whose twiddle table has another length than N3
+  assign table_match = (n_tw == cfg.n3);
+  assign table_error = eigen_done & ~table_match;
+
   always_comb begin
     state_next = state;
     if (pop) begin
@@ -195,10 +202,12 @@ module csic_ingress
       error_start <= 1'b0;
       error_status <= 2'd0;
     end else if (!stall) begin
-      report_start <= eigen_done;
-      error_start <= eigen_error | reject;
+      report_start <= eigen_done & table_match;
+      error_start <= eigen_error | table_error | reject;
       if (eigen_error)
         error_status <= 2'd2;
+      else if (table_error)
+        error_status <= 2'd3;
       else if (reject)
         error_status <= 2'd1;
     end
@@ -263,6 +272,16 @@ module csic_ingress
     end
   end
 
+  // Count the beats of the last twiddle packet, up to 20
+  always_ff @(posedge clk) begin
+    if (rst)
+      n_tw <= 5'd0;
+    else if (pop && state == HEADER && beat_type == 4'd2)
+      n_tw <= 5'd0;
+    else if (pop && state == TWIDDLE && n_tw != 5'd20)
+      n_tw <= n_tw + 5'd1;
+  end
+
   // Check the configuration in three stages
   always_ff @(posedge clk) begin
     if (rst)
diff --git a/tb/csic_tb.sv b/tb/csic_tb.sv
index ae17bb9..daa8d9b 100644
--- a/tb/csic_tb.sv
+++ b/tb/csic_tb.sv
@@ -71,6 +71,7 @@ module csic_tb;
   // Run settings
   string test_name;
   string hold_name;
+  string case_dir;
   int    seed;
   real   core_period;
   int    errors = 0;
@@ -98,6 +99,7 @@ module csic_tb;
   bit entry_done [MAX_ENTRIES];
   bit entry_abandon [MAX_ENTRIES];
   bit entry_fed [MAX_ENTRIES];
+  bit entry_gated [MAX_ENTRIES];
   int entry_beats_taken [MAX_ENTRIES];
   int entry_words_seen [MAX_ENTRIES];
   int entry_plays [MAX_ENTRIES];
@@ -154,7 +156,7 @@ module csic_tb;
     return low + int'($urandom % (high - low + 1));
   endfunction
 
-  // Load one case from tests/cases
+  // Load one case from the case folder
   function automatic int load_case(string name);
     string path;
     int    file;
@@ -165,7 +167,7 @@ module csic_tb;
     int    beats;
     int    words;
 
-    path = {"tests/cases/", name, ".len.hex"};
+    path = {case_dir, name, ".len.hex"};
     file = $fopen(path, "r");
     if (file == 0) begin
       fail({"cannot open ", path});
@@ -173,8 +175,8 @@ module csic_tb;
     end
     $fclose(file);
 
-    $readmemh({"tests/cases/", name, ".len.hex"}, file_lengths);
-    $readmemh({"tests/cases/", name, ".in.hex"}, file_beats);
+    $readmemh({case_dir, name, ".len.hex"}, file_lengths);
+    $readmemh({case_dir, name, ".in.hex"}, file_beats);
     count = int'(file_lengths[0]);
     beats = 0;
     words = 0;
@@ -183,7 +185,7 @@ module csic_tb;
       words += int'(file_lengths[2 + 2 * segment]);
     end
     if (words > 0)
-      $readmemh({"tests/cases/", name, ".out.hex"}, file_words);
+      $readmemh({case_dir, name, ".out.hex"}, file_words);
 
     // Append to the tables
     first_segment = segment_total;
@@ -253,11 +255,15 @@ module csic_tb;
       core_period = 0.709;
     if ($value$plusargs("hold=%s", hold_name))
       dense_holds = (hold_name == "dense");
+    if (!$value$plusargs("cases=%s", case_dir))
+      case_dir = "tests/cases/";
+    if (case_dir.substr(case_dir.len() - 1, case_dir.len() - 1) != "/")
+      case_dir = {case_dir, "/"};
     void'($urandom(seed));
     core_low = $floor(core_period * 500.0) / 1000.0;
     core_high = core_period - core_low;
-    $display("tb: test %s, seed %0d, clk_core %.3f ns, clk_fab %.3f ns",
-             test_name, seed, core_period, FABRIC_PERIOD_NS);
+    $display("tb: test %s, seed %0d, clk_core %.3f ns, clk_fab %.3f ns, cases from %s",
+             test_name, seed, core_period, FABRIC_PERIOD_NS, case_dir);
     // Both resets fall before the first clock edge
     #(0.05);
     rst_core_n = 1'b0;
@@ -290,11 +296,13 @@ module csic_tb;
   int blocked_cycles = 0;
   int hold_history = 0;
 
-  // Offer the next beat of the plan
+  // Offer the next beat of the plan. A gated entry waits for its gate to
+  // open before its first beat.
   task automatic offer_beat();
     int segment;
     logic [64:0] beat;
-    if (drive_entry >= entry_total || gap_left > 0) begin
+    if (drive_entry >= entry_total || gap_left > 0
+        || (drive_beat == 0 && entry_gated[drive_entry])) begin
       ev_valid <= 1'b0;
       return;
     end
@@ -656,7 +664,7 @@ module csic_tb;
     rst_core_n = 1'b1;
     $display("[%0t] tb: core reset released", $time);
     fork
-      first_beat_after_release();
+      first_beat_after_release("core");
     join_none
   endtask
 
@@ -676,15 +684,15 @@ module csic_tb;
   endtask
 
   // Measure cycles from a release to the first accepted beat
-  task automatic first_beat_after_release();
+  task automatic first_beat_after_release(string domain);
     int start;
     int taken;
     start = core_cycle;
     taken = beats_taken;
     while (beats_taken == taken)
       @(posedge clk_core);
-    $display("[%0t] tb: first beat after the core reset taken %0d cycles after release",
-             $time, core_cycle - start);
+    $display("[%0t] tb: first beat after the %s reset taken %0d cycles after release",
+             $time, domain, core_cycle - start);
   endtask
 
   task automatic first_word_after_release();
@@ -885,12 +893,18 @@ module csic_tb;
     int in_egress;
     int in_hold;
     int other;
+    int no_table;
+    int cut_table;
     int words;
     int delay;
 
     first = load_case("reset_core");
     if (first < 0)
       return;
+    if (segment_total - first != 7) begin
+      fail("reset_core case does not hold seven segments");
+      return;
+    end
     // A report cut by a reset in processing or in a hold is followed by the
     // other report, whose tag differs, so no word of the cut one can pass
     clean = add_entry(first);
@@ -902,6 +916,17 @@ module csic_tb;
     other = add_entry(first + 1);
     entry_abandon[in_processing] = 1'b1;
     entry_abandon[in_hold] = 1'b1;
+
+    // After an idle reset, a configuration and eigenvectors without a twiddle
+    // packet (status 3), then a twiddle packet and eigenvectors. Both again
+    // after a reset within a long twiddle packet.
+    no_table = add_entry(first + 2);
+    void'(add_entry(first + 3));
+    cut_table = add_entry(first + 4);
+    void'(add_entry(first + 5));
+    void'(add_entry(first + 6));
+    entry_gated[no_table] = 1'b1;
+    entry_abandon[cut_table] = 1'b1;
     words = segment_words[first];
     release_resets();
 
@@ -946,6 +971,19 @@ module csic_tb;
     hold_mode = HOLD_OFF;
     $display("[%0t] tb: slot_hold fell after the core reset", $time);
 
+    // Reset while idle, with the configuration first in the next cycle
+    wait_done(other);
+    wait_core(pick(10, 200));
+    core_reset(pick(4, 30));
+    entry_gated[no_table] = 1'b0;
+
+    // Reset within a twiddle packet
+    delay = pick(2, segment_beats[first + 4] - 4);
+    while (entry_beats_taken[cut_table] < delay)
+      @(posedge clk_core);
+    $display("[%0t] tb: %0d beats of the twiddle packet taken", $time, entry_beats_taken[cut_table]);
+    core_reset(pick(4, 30));
+
     wait_all();
   endtask
 
@@ -958,6 +996,8 @@ module csic_tb;
     int after_last;
     int other;
     int full;
+    int loaded;
+    int kept_table;
     int words;
     int workload;
 
@@ -965,6 +1005,10 @@ module csic_tb;
     workload = load_case("workload");
     if (first < 0 || workload < 0)
       return;
+    if (workload - first != 4) begin
+      fail("reset_fab case does not hold four segments");
+      return;
+    end
     clean = add_entry(first);
     in_egress = add_entry(first);
     in_processing = add_entry(first);
@@ -972,6 +1016,12 @@ module csic_tb;
     after_last = add_entry(first);
     other = add_entry(first + 1);
     full = add_entry(workload);
+
+    // Eigenvectors alone after a fabric reset, on the configuration and
+    // twiddle packet sent before it
+    loaded = add_entry(first + 2);
+    kept_table = add_entry(first + 3);
+    entry_gated[kept_table] = 1'b1;
     words = segment_words[first];
     release_resets();
 
@@ -1021,6 +1071,15 @@ module csic_tb;
     ready_mode = READY_HIGH;
     wait_done(full);
 
+    // Reset while idle, with the eigenvector packet first in the next core cycle
+    wait_done(loaded);
+    wait_core(pick(10, 200));
+    fab_reset(pick(2, 20));
+    entry_gated[kept_table] = 1'b0;
+    fork
+      first_beat_after_release("fabric");
+    join_none
+
     wait_all();
   endtask
 
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 52540f6..20c12ca 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -11,9 +11,9 @@ from pathlib import Path
 ROOT = Path(__file__).resolve().parents[1]
 sys.path.insert(0, str(ROOT))
 
-from model.csic_model import (Config, Stream, beam_phase, config_beats,  # noqa: E402
-                              eigen_beats, report, rotate, twiddle_beats, twiddle_packet,
-                              twiddle_values)
+from model.csic_model import (RESET_NOTE, Config, Stream, beam_phase,  # noqa: E402
+                              config_beats, eigen_beats, report, rotate, twiddle_beats,
+                              twiddle_packet, twiddle_values)
 
 CASES = ROOT / "tests" / "cases"
 HEADER = "// Generated by tests/gen_cases.py; do not edit\n"
@@ -152,6 +152,14 @@ def random_beats(rng, count):
     return [(rng.getrandbits(60), 1 if k == count - 1 else 0) for k in range(count)]
 
 
+def twiddle_table(rng, n3, count):
+    # Give the right twiddles as far as they go, so that only the length is wrong
+    values = twiddle_values(n3)[:count]
+    values += [(rng.randrange(-8192, 8192), rng.randrange(-8192, 8192))
+               for _ in range(count - len(values))]
+    return twiddle_packet(values)
+
+
 class Case:
 
     def __init__(self, name, seed):
@@ -159,6 +167,7 @@ class Case:
         self.rng = random.Random(seed)
         self.stream = Stream()
         self.segments = []
+        self.resets = []
         self.notes = []
 
     def add(self, beats):
@@ -166,16 +175,29 @@ class Case:
         self.segments.append((beats, words))
         return words
 
+    def reset_core(self):
+        self.stream.reset_core()
+        self.resets.append(len(self.segments))
+
     def report(self, geometry, rank, n3, pc, tag, twiddles=True, configure=True,
-               source=synthesize, **options):
+               source=synthesize, status=0, **options):
         cfg = Config.from_fields(geometry, rank, n3, pc, tag)
         ev, planted = source(cfg, self.rng, **options)
         beats = config_beats(geometry, rank, n3, pc, tag) if configure else []
-        if twiddles:
+        if twiddles is True:
             beats += twiddle_beats(n3)
+        elif twiddles:
+            beats += twiddles
         beats += eigen_beats(cfg, ev)
         words = self.add(beats)
 
+        # check an error report for its status alone
+        if status:
+            if [(word[0] >> 20) & 3 for word in words] != [status]:
+                raise RuntimeError(f"{self.name}: tag {tag} does not end in status {status}")
+            self.notes.append(f"tag {tag} status {status}")
+            return None
+
         # cross-check the stream against the direct model
         result = report(cfg, ev, twiddle_values(n3))
         if words != result["words"]:
@@ -202,6 +224,8 @@ class Case:
                 out.write(f"{(tag << 40) | (bits << 34) | (part << 33) | (last << 32) | data:012x}\n")
         with open(CASES / f"{self.name}.len.hex", "w") as out:
             out.write(HEADER)
+            for segment in self.resets:
+                out.write(f"{RESET_NOTE}{segment}\n")
             out.write(f"{len(self.segments):08x}\n")
             for segment_beats, segment_words in self.segments:
                 out.write(f"{len(segment_beats):08x}\n{len(segment_words):08x}\n")
@@ -264,6 +288,16 @@ def excluded():
     case.add(case.eigen_packet(good.eigen_beats + 1))
     case.add(case.eigen_packet(0))
     case.report(1, 1, 8, 2, 60, twiddles=False, configure=False)
+
+    # a length error wins over a table of the wrong length
+    case.add(twiddle_table(case.rng, 8, 7))
+    case.add(case.eigen_packet(good.eigen_beats - 1))
+    case.add(case.eigen_packet(0))
+    case.report(1, 1, 8, 2, 60, twiddles=False, configure=False, status=3)
+    case.add(twiddle_table(case.rng, 8, 9))
+    case.add(case.eigen_packet(good.eigen_beats + 1))
+    case.report(1, 1, 8, 2, 60, twiddles=False, configure=False, status=3)
+    case.report(1, 1, 8, 2, 60, configure=False)
     return case
 
 
@@ -292,6 +326,17 @@ def reset_core():
     case = Case("reset_core", 108)
     case.report(3, 2, 6, 3, 15)
     case.report(3, 2, 6, 3, 16)
+
+    # a core reset clears the table length, so the next report needs a twiddle packet
+    case.reset_core()
+    case.report(3, 2, 6, 3, 24, twiddles=False, status=3)
+    case.report(3, 2, 6, 3, 24, configure=False)
+
+    # the testbench resets the core within this twiddle packet
+    case.add(twiddle_table(case.rng, 6, 40))
+    case.reset_core()
+    case.report(3, 2, 6, 3, 25, twiddles=False, status=3)
+    case.report(3, 2, 6, 3, 25, configure=False)
     return case
 
 
@@ -299,6 +344,11 @@ def reset_fab():
     case = Case("reset_fab", 109)
     case.report(3, 2, 6, 3, 17)
     case.report(3, 2, 6, 3, 18)
+
+    # the testbench resets the fabric side between these two, which keeps the
+    # configuration and the twiddle table
+    case.report(3, 2, 6, 3, 26)
+    case.report(3, 2, 6, 3, 26, twiddles=False, configure=False)
     return case
 
 
@@ -309,16 +359,24 @@ def unknown():
     case.add([(5 << 60, 0)] + random_beats(case.rng, 3))
     case.add([(0, 1)])
 
-    # load 70 twiddles, of which only the first 64 are written
-    values = twiddle_values(6)
-    values += [(case.rng.randrange(-8192, 8192), case.rng.randrange(-8192, 8192))
-               for _ in range(70 - len(values))]
-    case.add(twiddle_packet(values))
+    # load 70 twiddles, of which only the first 64 are written, and a 5-bit count
+    # without saturation would wrap to N3
+    case.add(twiddle_table(case.rng, 6, 70))
 
     # extra beats of a configuration packet are ignored
     header = config_beats(2, 2, 6, 2, 19)[0][0]
     case.add([(header, 0), (3 << 60, 0), ((1 << 60) | 4, 1)])
-    case.report(2, 2, 6, 2, 19, twiddles=False, configure=False)
+    case.report(2, 2, 6, 2, 19, twiddles=False, configure=False, status=3)
+
+    # refuse tables of 0, N3 - 1 and N3 + 1 twiddles, then take one of N3
+    for count in (0, 5, 7, 6):
+        case.report(2, 2, 6, 2, 19, twiddles=twiddle_table(case.rng, 6, count),
+                    configure=False, status=0 if count == 6 else 3)
+
+    # a new N3 needs a new table, and the old N3 can use the old one
+    case.report(2, 2, 5, 2, 27, twiddles=False, status=3)
+    case.report(2, 2, 7, 2, 28, twiddles=False, status=3)
+    case.report(2, 1, 6, 4, 29, twiddles=False)
     return case
 
 
