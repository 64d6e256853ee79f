--- a/model/rre_model.py
+++ b/model/rre_model.py
@@ -32,6 +32,12 @@
 PH_ONE         = 16384
 PH_HIGH        = 18432
 PH_LOW         = -2048
+
+# Timing kept from pass 1
+KEEP_BLOCK     = 128
+BEND_LIMIT     = 4096
+KEPT_HIGH      = PH_HIGH + PH_ONE
+KEPT_LOW       = PH_LOW - PH_ONE
 STEP_LIMIT     = 128
 INTEGRAL_MIN   = -8192
 INTEGRAL_MAX   = 8191
@@ -234,6 +240,8 @@
         self.equalizer[3] = config["eq_main"] << 6
         self.t0 = config["t0_init"] << 8
         self.integral = 0
+        self.kept_line = None
+        self.kept_integral = 0
 
     def readback(self):
         values = []
@@ -288,7 +296,7 @@
         update[5]["t0"] = accumulators.t0
 
 
-def run_pass(records, config, window_first, window_len, accumulators, trace=None):
+def run_pass(records, config, window_first, window_len, accumulators, trace=None, first=True):
     """One replay pass. Returns the bits, codes and slot counts of the pass."""
     taps = accumulators.taps
     enable = config["enable"]
@@ -319,10 +327,28 @@
     metrics = [0] * 6
     survivors = [0] * 6
 
-    # Loop state
-    phase = phase_init
+    # Loop state, on pass 1's kept line in a later pass
+    start_phase = phase_init
+    start_slip = 0
+    kept = not first and accumulators.kept_line is not None
+    if kept:
+        start_phase = accumulators.kept_line
+        if start_phase > PH_HIGH:
+            start_phase -= PH_ONE
+            start_slip = 1
+        elif start_phase < PH_LOW:
+            start_phase += PH_ONE
+            start_slip = -1
+        accumulators.integral = accumulators.kept_integral
+        ki = FROZEN
+    elif not first:
+        accumulators.integral = 0
+    phase = start_phase
     phase_after = []
     slip_after = []
+    loop_updates = 0
+    wraps = 0
+    sums = [0, 0, 0]
 
     # Updates in flight and each group's next one
     updates = []
@@ -348,8 +374,8 @@
             slot_phase = phase_after[slot - LOOP_LAG]
             slip = slip_after[slot - LOOP_LAG]
         else:
-            slot_phase = phase_init
-            slip = 0
+            slot_phase = start_phase
+            slip = start_slip if slot == 0 else 0
         if slip > 0:
             kind = SKIP
             skips += 1
@@ -464,6 +490,23 @@
             elif phase < PH_LOW:
                 phase += PH_ONE
                 slip = -1
+
+            # Pass 1 keeps the line through the first and last of three
+            # block means of its excess phase, where the means lie straight
+            loop_updates += 1
+            wraps += slip
+            if first:
+                block = loop_updates // KEEP_BLOCK - 1
+                if 0 <= block <= 2:
+                    sums[block] += wraps * PH_ONE + phase
+                bend = sums[0] - 2 * sums[1] + sums[2]
+                if loop_updates == 4 * KEEP_BLOCK - 1 and abs(bend) <= BEND_LIMIT * KEEP_BLOCK:
+                    accumulators.kept_line = saturate((7 * sums[0] - 3 * sums[2]) >> 9,
+                                                      KEPT_LOW, KEPT_HIGH)
+                    if config["ki"] != FROZEN:
+                        accumulators.kept_integral = saturate(((sums[2] - sums[0]) >> 9) + 32,
+                                                              INTEGRAL_MIN, INTEGRAL_MAX)
+
         phase_after.append(phase)
         slip_after.append(slip)
 
@@ -574,7 +617,8 @@
     results = []
     for number in range(passes + 1):
         trace = [] if number == trace_pass else None
-        result = run_pass(records, config, window_first, window_len, accumulators, trace)
+        result = run_pass(records, config, window_first, window_len, accumulators, trace,
+                          first=number == 0)
         result.update(accumulators.coefficients())
         if trace is not None:
             result["trace"] = trace
