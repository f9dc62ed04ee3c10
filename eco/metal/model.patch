diff -ruN -x __pycache__ a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -9,7 +9,7 @@
 
 from rsc_model.mapper import DEFAULT_ITERATIONS
 from rsc_model.scan_converter import RESET_MARK
-from rsc_model.stream import CORE_RESET, END, SET_SCALE, SET_THRESHOLD, run_stream, spoke_items
+from rsc_model.stream import BENCH, CORE_RESET, COUNTER_CLEAR, END, SET_SCALE, SET_THRESHOLD, run_stream, spoke_items
 from rsc_model.timing import spoke_cycles
 
 Case = namedtuple("Case", "name scale items threshold", defaults=(0,))
@@ -292,9 +292,107 @@
     return Case("threshold_reset_apb", 256, sum(spokes, []))
 
 
+# header_held and the counter clear
+# Bench lines carry an action in data bits 63:56 and the model skips them. A header after PACED is
+# sent only once the core is idle, so every header finds its bank free. HOLD_DISABLED clears
+# CTRL.enable in the middle of a spoke and holds the next header until the core is idle. The probe
+# lines time events against clears: SHORT_PROBES times each of the following headers that ends a
+# short spoke, STRAY_PROBES the stray beats that follow it (CALIBRATE: against SPOKE_ERRORS writes
+# alone), and RELEASE_PROBE the last beat of the spoke that follows and the next header, whose wait
+# for its bank ends as the spoke's walk releases it. A RELEASE_PROBE line holds the number of
+# pixels that the spoke's pass and walk issue ahead of the release and the probes left. A core
+# reset line with BOTH_RESETS applies presetn with it.
+PACED = 1 << 56
+HOLD_DISABLED = 2 << 56
+EXPECT_HELD = 3 << 56
+APB_RESET_ALONE = 4 << 56
+SHORT_PROBES = 5 << 56
+STRAY_PROBES = 6 << 56
+RELEASE_PROBE = 7 << 56
+CALIBRATE = 1 << 16
+BOTH_RESETS = 2
+
+
+def stray_beats(rng, count):
+    return [(0, rng.getrandbits(64)) for n in range(count)]
+
+
+# Two stray beats follow spoke 8 at once, while the bank of spoke 9 is still walked, and they are
+# no header to refuse.
+def header_paced():
+    rng = random.Random(31)
+    items = [(BENCH, PACED)] + random_spokes(rng, range(340, 349)) + stray_beats(rng, 2)
+    return Case("header_paced", 256, items + random_spokes(rng, [349]))
+
+
+def header_held():
+    rng = random.Random(32)
+    items = stray_beats(rng, 3)
+    items += random_spokes(rng, range(360, 363))
+    items += random_spokes(rng, [363])[:21]
+    items += random_spokes(rng, range(364, 370))
+    items.append((COUNTER_CLEAR, 0))
+    spoke = random_spokes(rng, [370])
+    items += spoke[:60] + [(BENCH, HOLD_DISABLED)] + spoke[60:]
+    items += random_spokes(rng, [371])
+    return Case("header_held", 256, items)
+
+
+def header_resets():
+    rng = random.Random(33)
+    items = random_spokes(rng, range(380, 390))
+    items += random_spokes(rng, [390])[:41] + [(BENCH, EXPECT_HELD | 1), (CORE_RESET, 0)]
+    items += random_spokes(rng, range(391, 401))
+    spoke = random_spokes(rng, [401])
+    items += spoke[:51] + [(BENCH, EXPECT_HELD | 1), (BENCH, APB_RESET_ALONE)] + spoke[51:]
+    items += random_spokes(rng, [402])[:31] + [(BENCH, EXPECT_HELD | 1), (CORE_RESET, BOTH_RESETS)]
+    items += random_spokes(rng, range(403, 405))
+    return Case("header_resets", 256, items)
+
+
+# The stray beats come before the first spoke. The first eight spokes find their banks free, so
+# each header that ends a short spoke is taken soon after it ends it.
+def counter_clear():
+    rng = random.Random(34)
+    items = [(BENCH, STRAY_PROBES | 12)] + stray_beats(rng, 12) + [(BENCH, SHORT_PROBES | 7)]
+    for a in range(420, 427):
+        items += random_spokes(rng, [a])[:3]
+    items += random_spokes(rng, [427])
+    items += [(COUNTER_CLEAR, 0)] + random_spokes(rng, [428])
+    return Case("counter_clear", 256, items)
+
+
+def release_issues(items):
+    model = run_stream(items, 256, DEFAULT_ITERATIONS)
+    counts = {}
+    for issue in model.trace:
+        if issue.spoke not in counts:
+            counts[issue.spoke] = [0, False]
+        count = counts[issue.spoke]
+        if not count[1] and not issue.is_pass and issue.released:
+            count[1] = True
+        elif not count[1]:
+            count[0] += 1
+    return {spoke: count for spoke, (count, found) in counts.items() if found}
+
+
+def held_clear():
+    rng = random.Random(35)
+    probes = 6
+    items = [(BENCH, STRAY_PROBES | CALIBRATE | 8)] + stray_beats(rng, 8)
+    items += random_spokes(rng, range(440, 448))
+    spokes = [random_spokes(rng, [a]) for a in range(448, 448 + probes + 1)]
+    counts = release_issues(items + sum(spokes, []))
+    for n in range(probes):
+        items += spokes[n][:128] + [(BENCH, RELEASE_PROBE | (probes - n) << 16 | counts[8 + n])] + spokes[n][128:]
+    items += spokes[probes] + [(COUNTER_CLEAR, 0)]
+    return Case("held_clear", 256, items)
+
+
 BENCH_CASES = [workload, backpressure, spoke_errors, azimuth, late_spoke, ramp_scales,
                near_zone, rim, scale_change, reset_core, pass_burst, threshold_change, threshold_values,
-               threshold_scale, threshold_cycle, threshold_reset_core, threshold_reset_apb]
+               threshold_scale, threshold_cycle, threshold_reset_core, threshold_reset_apb, header_paced,
+               header_held, header_resets, counter_clear, held_clear]
 
 # The bench paces the lone passes of these cases and checks BUSY_CYCLES for each.
 # Their passes include the combined sweep of the step from 1020 to 4, which
diff -ruN -x __pycache__ a/model/rsc_model/scan_converter.py b/model/rsc_model/scan_converter.py
--- a/model/rsc_model/scan_converter.py
+++ b/model/rsc_model/scan_converter.py
@@ -70,6 +70,10 @@
     def set_threshold(self, threshold):
         self.pending_threshold = threshold & 255
 
+    def clear_counters(self):
+        self.writer.spoke_errors = 0
+        self.writer.short_spokes = 0
+
     def core_reset(self):
         self.writer.reset()
         self._reset_state()
diff -ruN -x __pycache__ a/model/rsc_model/stream.py b/model/rsc_model/stream.py
--- a/model/rsc_model/stream.py
+++ b/model/rsc_model/stream.py
@@ -5,6 +5,9 @@
 CORE_RESET = 4
 END = 8
 SET_THRESHOLD = 16
+# a line that only times the bench, which the model skips
+BENCH = 32
+COUNTER_CLEAR = 64
 
 
 def spoke_items(azimuth, cells, beats=128):
@@ -23,12 +26,16 @@
     for flags, data in items:
         if flags & END:
             break
+        if flags & BENCH:
+            continue
         if flags & CORE_RESET:
             model.core_reset()
         elif flags & SET_SCALE:
             model.set_scale(data & 1023)
         elif flags & SET_THRESHOLD:
             model.set_threshold(data & 255)
+        elif flags & COUNTER_CLEAR:
+            model.clear_counters()
         else:
             model.beat(flags & HEADER, data)
     return model
