diff -ruN -x __pycache__ a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -9,17 +9,25 @@
 
 from rsc_model.mapper import DEFAULT_ITERATIONS
 from rsc_model.scan_converter import RESET_MARK
-from rsc_model.stream import CORE_RESET, END, SET_SCALE, run_stream, spoke_items
+from rsc_model.stream import CORE_RESET, END, SET_SCALE, SET_THRESHOLD, run_stream, spoke_items
 from rsc_model.timing import spoke_cycles
 
-Case = namedtuple("Case", "name scale items")
+Case = namedtuple("Case", "name scale items threshold", defaults=(0,))
 
 CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
 SPOKE_CYCLES = 258
 SCALE_CYCLES = 300
 DRAIN_CYCLES = 50
-# data bit of a set-scale line: write at once, without waiting for the core to be idle
-SCALE_AT_ONCE = 1 << 63
+# data bit of a set-scale or set-threshold line: write at once, without waiting for the core to be idle
+AT_ONCE = 1 << 63
+# Data bits of a set-threshold line that only time the bench's accesses, which the model ignores.
+# IN_ACTIVATION follows the last beat of a spoke that completes with the core idle, and the bench
+# serves the write in the cycle in which that spoke activates the value written before. PROBE has
+# the bench time a STATUS read against the activation of the next spoke, which is how it finds that
+# cycle. APB_RESET has it apply presetn alone once the value is pending.
+IN_ACTIVATION = 1 << 62
+PROBE = 1 << 61
+APB_RESET = 1 << 60
 
 
 def noise(rng, level=40):
@@ -54,7 +62,7 @@
     rng = random.Random(1)
     targets = [(24, 103, 107, 240), (37, 101, 104, 230), (260, 100, 108, 255),
                (512, 106, 111, 200), (900, 110, 115, 180), (1020, 112, 114, 250)]
-    return Case("workload", 256, random_spokes(rng, range(100, 116), targets))
+    return Case("workload", 256, random_spokes(rng, range(100, 116), targets), 32)
 
 
 def backpressure():
@@ -166,7 +174,7 @@
     for a in range(51, 57):
         items += spoke_items(a, near_cells(a))
     spoke = spoke_items(57, near_cells(57))
-    items += spoke[:65] + [(SET_SCALE, SCALE_AT_ONCE | 256)] + spoke[65:]
+    items += spoke[:65] + [(SET_SCALE, AT_ONCE | 256)] + spoke[65:]
     for a in range(58, 60):
         items += spoke_items(a, near_cells(a))
     return Case("scale_change", 256, items)
@@ -207,8 +215,86 @@
     return Case("pass_burst", 256, items)
 
 
+# video threshold
+# Writes at once go into spoke 9 or later, whose header waits for the walk of the spoke before, so
+# the write falls between the activations that the model puts around it.
+
+def threshold_cells(rng, a):
+    cells = noise(rng, 48)
+    add_target(cells, 30 + a % 7, 255, 2)
+    add_target(cells, 200 + a % 11, 254, 2)
+    add_target(cells, 420, 1 + a % 3, 4)
+    add_target(cells, 640 + 5 * (a % 4), 128 + a % 64)
+    return cells
+
+
+def threshold_spokes(rng, azimuths):
+    return [spoke_items(a, threshold_cells(rng, a)) for a in azimuths]
+
+
+# The same spokes twice in sustained traffic, the second time after a core reset and with two
+# writes, so that the bench finds the drains they cost in BUSY_CYCLES.
+def threshold_change():
+    rng = random.Random(11)
+    plain = threshold_spokes(rng, range(600, 612))
+    changed = list(plain)
+    changed[9] = plain[9][:65] + [(SET_THRESHOLD, AT_ONCE | 0x5A5A5A30)] + plain[9][65:]
+    changed[11] = plain[11][:40] + [(SET_THRESHOLD, AT_ONCE | 20)] + plain[11][40:]
+    return Case("threshold_change", 256, sum(plain, []) + [(CORE_RESET, 0)] + sum(changed, []))
+
+
+# values 1 and 255, written while the core is idle: 1 zeroes only amplitude 0, and 255 all but 255
+def threshold_values():
+    rng = random.Random(12)
+    spokes = threshold_spokes(rng, range(700, 711))
+    spokes[5] = [(SET_THRESHOLD, 0xFFFFFF01)] + spokes[5]
+    spokes[7] = [(SET_THRESHOLD, 0x000001FF)] + spokes[7]
+    spokes[9] = [(SET_THRESHOLD, 0)] + spokes[9]
+    return Case("threshold_values", 256, sum(spokes, []))
+
+
+# SCALE and THRESHOLD written before one activation, at once during a spoke and then while idle
+def threshold_scale():
+    rng = random.Random(13)
+    spokes = threshold_spokes(rng, range(900, 913))
+    spokes[9] = spokes[9][:40] + [(SET_SCALE, AT_ONCE | 128)] + spokes[9][40:80] + \
+        [(SET_THRESHOLD, AT_ONCE | 64)] + spokes[9][80:]
+    spokes[11] = [(SET_THRESHOLD, 0), (SET_SCALE, 256)] + spokes[11]
+    return Case("threshold_scale", 256, sum(spokes, []))
+
+
+# Seven probes find the activation cycle, then a write is served in it. The value written before
+# applies to spoke 12 and the one written in the activation cycle from spoke 13 on.
+def threshold_cycle():
+    rng = random.Random(14)
+    spokes = threshold_spokes(rng, range(200, 215))
+    for n, value in enumerate([10, 20, 30, 40, 50, 60, 70]):
+        spokes[5 + n] = [(SET_THRESHOLD, PROBE | value)] + spokes[5 + n]
+    spokes[12] = [(SET_THRESHOLD, 5)] + spokes[12] + [(SET_THRESHOLD, IN_ACTIVATION | 120)]
+    return Case("threshold_cycle", 256, sum(spokes, []))
+
+
+# a core reset with a value pending and another active, in the middle of a spoke
+def threshold_reset_core():
+    rng = random.Random(15)
+    spokes = threshold_spokes(rng, range(300, 310))
+    spokes[9] = spokes[9][:50] + [(SET_THRESHOLD, AT_ONCE | 200), (CORE_RESET, 0)]
+    items = sum(spokes, []) + [(0, rng.getrandbits(64)) for n in range(2)]
+    items += sum(threshold_spokes(rng, range(310, 317)), [])
+    return Case("threshold_reset_core", 256, items, 40)
+
+
+# an APB reset with a value pending, in the middle of a spoke
+def threshold_reset_apb():
+    rng = random.Random(16)
+    spokes = threshold_spokes(rng, range(400, 412))
+    spokes[9] = spokes[9][:70] + [(SET_THRESHOLD, AT_ONCE | APB_RESET | 90)] + spokes[9][70:]
+    return Case("threshold_reset_apb", 256, sum(spokes, []))
+
+
 BENCH_CASES = [workload, backpressure, spoke_errors, azimuth, late_spoke, ramp_scales,
-               near_zone, rim, scale_change, reset_core, pass_burst]
+               near_zone, rim, scale_change, reset_core, pass_burst, threshold_change, threshold_values,
+               threshold_scale, threshold_cycle, threshold_reset_core, threshold_reset_apb]
 
 # The bench paces the lone passes of these cases and checks BUSY_CYCLES for each.
 # Their passes include the combined sweep of the step from 1020 to 4, which
@@ -262,7 +348,8 @@
 
 def write_case(case, folder, iterations, trace):
     items = case.items + [(END, 0)]
-    model = run_stream(items, case.scale, iterations, keep_trace=trace or case.name in PACED_CASES)
+    model = run_stream(items, case.scale, iterations, keep_trace=trace or case.name in PACED_CASES,
+                       threshold=case.threshold)
 
     write_lines(os.path.join(folder, case.name + ".spokes.hex"),
                 ["%x%016x" % (flags, data) for flags, data in items])
@@ -286,7 +373,7 @@
     count = sum(len(segment) for segment in model.segments)
     write_lines(os.path.join(folder, case.name + ".info.hex"),
                 ["%03x" % case.scale, "%04x" % model.spoke_errors, "%04x" % model.short_spokes, "%08x" % count,
-                 "%04x" % len(cycles)])
+                 "%04x" % len(cycles), "%02x" % case.threshold])
 
     if trace:
         lines = []
@@ -333,8 +420,8 @@
 
 def estimate_cycles(case, model):
     segments = 1 + sum(1 for flags, data in case.items if flags & CORE_RESET)
-    scales = sum(1 for flags, data in case.items if flags & SET_SCALE)
-    return model.pass_issued + model.walk_issued + 4 * SPOKE_CYCLES * segments + SCALE_CYCLES * scales + DRAIN_CYCLES
+    changes = sum(1 for flags, data in case.items if flags & (SET_SCALE | SET_THRESHOLD))
+    return model.pass_issued + model.walk_issued + 4 * SPOKE_CYCLES * segments + SCALE_CYCLES * changes + DRAIN_CYCLES
 
 
 def main():
@@ -352,14 +439,14 @@
         builders = [builder for builder in BENCH_CASES + long_cases if builder.__name__ in args.cases]
     os.makedirs(args.out, exist_ok=True)
 
-    print("%-14s %6s %6s %6s %7s %6s %6s %7s %6s" % (
+    print("%-20s %6s %6s %6s %7s %6s %6s %7s %6s" % (
         "case", "spokes", "pass", "walk", "records", "errors", "short", "cycles", "time"))
     for builder in builders:
         case = builder()
         started = time.time()
         model, count = write_case(case, args.out, args.iterations, args.trace)
         spokes = sum(1 for flags, data in case.items if flags & 1)
-        print("%-14s %6d %6d %6d %7d %6d %6d %7d %5.1fs" % (
+        print("%-20s %6d %6d %6d %7d %6d %6d %7d %5.1fs" % (
             case.name, spokes, model.pass_issued, model.walk_issued, count, model.spoke_errors,
             model.short_spokes, estimate_cycles(case, model), time.time() - started), flush=True)
     return 0
diff -ruN -x __pycache__ a/model/rsc_model/scan_converter.py b/model/rsc_model/scan_converter.py
--- a/model/rsc_model/scan_converter.py
+++ b/model/rsc_model/scan_converter.py
@@ -38,6 +38,8 @@
         self.wedge_end = None
         self.scale = DEFAULT_SCALE
         self.pending_scale = None
+        self.threshold = 0
+        self.pending_threshold = None
         self.hold = [None] * 1250
         self.near_maps = {}
 
@@ -65,6 +67,9 @@
         self.pending_scale = scale
         return True
 
+    def set_threshold(self, threshold):
+        self.pending_threshold = threshold & 255
+
     def core_reset(self):
         self.writer.reset()
         self._reset_state()
@@ -77,11 +82,15 @@
         k = len(self.spokes)
         self.spokes.append(spoke)
 
+        # both pending values become active together, and only a new scale restarts the near zone
         if self.pending_scale is not None:
             self.scale = self.pending_scale
             self.pending_scale = None
             self.lead = None
             self.near_maps = {}
+        if self.pending_threshold is not None:
+            self.threshold = self.pending_threshold
+            self.pending_threshold = None
 
         self._near_pass(k)
         self._wedge_walk(k)
@@ -92,6 +101,8 @@
         else:
             self.walk_issued += 1
         if record is not None:
+            if record & 255 < self.threshold:
+                record &= ~255
             self.segments[-1].append(record)
             self.record_spokes[-1].append(k)
         if self.keep_trace:
diff -ruN -x __pycache__ a/model/rsc_model/stream.py b/model/rsc_model/stream.py
--- a/model/rsc_model/stream.py
+++ b/model/rsc_model/stream.py
@@ -4,6 +4,7 @@
 SET_SCALE = 2
 CORE_RESET = 4
 END = 8
+SET_THRESHOLD = 16
 
 
 def spoke_items(azimuth, cells, beats=128):
@@ -13,10 +14,12 @@
     return items
 
 
-def run_stream(items, scale=DEFAULT_SCALE, iterations=16, keep_trace=True):
+def run_stream(items, scale=DEFAULT_SCALE, iterations=16, keep_trace=True, threshold=0):
     model = ScanConverter(iterations, keep_trace)
     if scale != DEFAULT_SCALE:
         model.set_scale(scale)
+    if threshold:
+        model.set_threshold(threshold)
     for flags, data in items:
         if flags & END:
             break
@@ -24,6 +27,8 @@
             model.core_reset()
         elif flags & SET_SCALE:
             model.set_scale(data & 1023)
+        elif flags & SET_THRESHOLD:
+            model.set_threshold(data & 255)
         else:
             model.beat(flags & HEADER, data)
     return model
