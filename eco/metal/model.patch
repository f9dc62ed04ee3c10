diff -ruN -x __pycache__ a/model/make_vectors.py b/model/make_vectors.py
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -292,9 +292,23 @@
     return Case("threshold_reset_apb", 256, sum(spokes, []))
 
 
+# output stall flag
+# Spokes under back-pressure with a core reset in the middle of one, so that the bench sees the
+# STATUS flag set, cleared by the reset and set again.
+def output_stall():
+    rng = random.Random(21)
+    targets = [(200, 610, 613, 240), (500, 616, 618, 250)]
+    items = random_spokes(rng, range(608, 613), targets)
+    items += random_spokes(rng, [613], targets)[:70]
+    items.append((CORE_RESET, 0))
+    items += [(0, rng.getrandbits(64)) for n in range(2)]
+    items += random_spokes(rng, range(614, 620), targets)
+    return Case("output_stall", 256, items)
+
+
 BENCH_CASES = [workload, backpressure, spoke_errors, azimuth, late_spoke, ramp_scales,
                near_zone, rim, scale_change, reset_core, pass_burst, threshold_change, threshold_values,
-               threshold_scale, threshold_cycle, threshold_reset_core, threshold_reset_apb]
+               threshold_scale, threshold_cycle, threshold_reset_core, threshold_reset_apb, output_stall]
 
 # The bench paces the lone passes of these cases and checks BUSY_CYCLES for each.
 # Their passes include the combined sweep of the step from 1020 to 4, which
