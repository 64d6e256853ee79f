--- a/model/rre_model.py
+++ b/model/rre_model.py
@@ -32,6 +32,11 @@
 PH_ONE         = 16384
 PH_HIGH        = 18432
 PH_LOW         = -2048
+
+# Timing kept from pass 1
+KEEP_BLOCK     = 256
+KEPT_HIGH      = PH_HIGH + PH_ONE
+KEPT_LOW       = PH_LOW - PH_ONE
 STEP_LIMIT     = 128
 INTEGRAL_MIN   = -8192
 INTEGRAL_MAX   = 8191
@@ -234,6 +239,8 @@
         self.equalizer[3] = config["eq_main"] << 6
         self.t0 = config["t0_init"] << 8
         self.integral = 0
+        self.kept_line = None
+        self.kept_integral = 0
 
     def readback(self):
         values = []
@@ -288,7 +295,7 @@
         update[5]["t0"] = accumulators.t0
 
 
-def run_pass(records, config, window_first, window_len, accumulators, trace=None):
+def run_pass(records, config, window_first, window_len, accumulators, trace=None, first=True):
     """One replay pass. Returns the bits, codes and slot counts of the pass."""
     taps = accumulators.taps
     enable = config["enable"]
@@ -319,10 +326,26 @@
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
+    phase = start_phase
     phase_after = []
     slip_after = []
+    loop_updates = 0
+    wraps = 0
+    sums = [0, 0]
 
     # Updates in flight and each group's next one
     updates = []
@@ -348,8 +371,8 @@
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
@@ -464,6 +487,20 @@
             elif phase < PH_LOW:
                 phase += PH_ONE
                 slip = -1
+
+            # Pass 1 keeps the line through two block means of E
+            loop_updates += 1
+            wraps += slip
+            if first:
+                block = loop_updates // KEEP_BLOCK - 1
+                if 0 <= block <= 1:
+                    sums[block] += wraps * PH_ONE + phase
+                if loop_updates == 3 * KEEP_BLOCK - 1:
+                    accumulators.kept_line = saturate((5 * sums[0] - 3 * sums[1]) >> 9,
+                                                      KEPT_LOW, KEPT_HIGH)
+                    if config["ki"] != FROZEN:
+                        accumulators.kept_integral = saturate((sums[1] - sums[0]) >> 10,
+                                                              INTEGRAL_MIN, INTEGRAL_MAX)
         phase_after.append(phase)
         slip_after.append(slip)
 
@@ -574,7 +611,8 @@
     results = []
     for number in range(passes + 1):
         trace = [] if number == trace_pass else None
-        result = run_pass(records, config, window_first, window_len, accumulators, trace)
+        result = run_pass(records, config, window_first, window_len, accumulators, trace,
+                          first=number == 0)
         result.update(accumulators.coefficients())
         if trace is not None:
             result["trace"] = trace
