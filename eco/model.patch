--- a/model/channel.py
+++ b/model/channel.py
@@ -11,7 +11,9 @@
 t = phase + n / (1 + offset) bit periods, so a positive offset gives more
 samples than bits and the timing loop skips. Crosstalk adds c times a
 neighbor's signal, delayed by a whole number of samples, to the target
-before noise and quantization. The result is deterministic for a seed.
+before noise and quantization. A swing moves the sample times back and
+forth by up to its amplitude, as a triangle of the given period, so the
+timing loop must slip both ways. The result is deterministic for a seed.
 """
 
 import math
@@ -39,6 +41,9 @@
     crosstalk: tuple = (0.0, 0.0, 0.0)
     lags: tuple = (0, 0, 0)
     samples: int = RECORD_SAMPLES
+    swing: float = 0.0
+    swing_period: float = 64.0
+    longest_run: int = 8
 
 
 def _sinc_table():
@@ -57,16 +62,30 @@
 SINC = _sinc_table()
 
 
-def rll_bits(rng, count):
-    """NRZ bits with runs of 2 to 8 equal bits, the (1,7) code in NRZ form."""
+def rll_bits(rng, count, longest=8):
+    """NRZ bits with runs of 2 to longest equal bits.
+
+    At 8 this is the (1,7) code in NRZ form. A shorter longest run gives the
+    timing loop more transitions.
+    """
     bits = []
     level = rng.randrange(2)
     while len(bits) < count:
-        bits.extend([level] * rng.randint(2, 8))
+        bits.extend([level] * rng.randint(2, longest))
         level ^= 1
     return bits[:count]
 
 
+def triangle(position):
+    """Triangle of amplitude 1 and period 1, rising through 0 at position 0."""
+    fraction = position % 1.0
+    if fraction < 0.25:
+        return 4.0 * fraction
+    if fraction < 0.75:
+        return 2.0 - 4.0 * fraction
+    return 4.0 * fraction - 4.0
+
+
 def partial_response(bits, pulse):
     """Noiseless signal at the bit instants."""
     levels = [2 * bit - 1 for bit in bits]
@@ -113,12 +132,15 @@
     longest_lag = max(channel.lags)
     times = [LEAD_BITS + channel.phase + (n - longest_lag) * period
              for n in range(channel.samples + longest_lag)]
+    if channel.swing:
+        times = [t + channel.swing * triangle((n - longest_lag) / channel.swing_period)
+                 for n, t in enumerate(times)]
     bit_count = int(times[-1]) + SPARE_BITS
 
     clean = []
     data = []
     for _ in range(4):
-        bits = rll_bits(rng, bit_count)
+        bits = rll_bits(rng, bit_count, channel.longest_run)
         data.append(bits)
         clean.append(resample(partial_response(bits, channel.pulse), times))
 
--- a/model/framing.py
+++ b/model/framing.py
@@ -0,0 +1,129 @@
+# =============================================================================
+# framing.py : pass framing and the timing kept from pass 1
+# =============================================================================
+"""Alignment of a pass with the channel's own bits, and pass 1's kept line.
+
+    import framing
+    offset, errors, compared = framing.frame(bits, reads)
+    results = framing.run_retry(records, registers, first, length, passes, taps)
+
+A pass is aligned as the lock range criterion aligns pass 1. run_retry
+gives each pass with the line and integral that the model keeps, and pass
+1 also with the line, slope and bend worked from its trace by the
+datasheet's rule, which gen_cases compares with the model's.
+"""
+
+import os
+import sys
+
+sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
+
+import rre_model as model
+
+LOCK_FROM  = 1024
+END_MARGIN = 64
+ALIGN_SPAN = 64
+KEEP_BLOCK = 128
+BEND_LIMIT = 4096
+
+
+# -----------------------------------------------------------------------------
+# Alignment
+# -----------------------------------------------------------------------------
+
+def align_estimate(reads):
+    """Channel bit index near output LOCK_FROM, the centre of the search."""
+    return int(reads["times"][LOCK_FROM])
+
+
+def frame(bits, reads):
+    """Offset from output index to channel bit index with the fewest errors.
+
+    Outputs LOCK_FROM to the end less END_MARGIN are compared, at channel bit
+    offsets within ALIGN_SPAN of the estimate. Returns (offset, errors,
+    compared), the lowest offset on a tie.
+    """
+    truth = reads["bits"]
+    tail = bits[LOCK_FROM:len(bits) - END_MARGIN]
+    estimate = align_estimate(reads)
+    best = None
+    for lag in range(estimate - ALIGN_SPAN, estimate + ALIGN_SPAN):
+        if lag < 0 or lag + len(tail) > len(truth):
+            continue
+        errors = sum(1 for index, bit in enumerate(tail) if bit != truth[lag + index])
+        if best is None or errors < best[1]:
+            best = (lag - LOCK_FROM, errors)
+    if best is None:
+        raise ValueError("channel bits too short to align the pass")
+    return best[0], best[1], len(tail)
+
+
+# -----------------------------------------------------------------------------
+# Retry with the kept timing
+# -----------------------------------------------------------------------------
+
+def run_retry(records, registers, first, length, passes, taps):
+    """model.run_retry, with the line and integral kept after each pass.
+
+    Pass 1 also carries the line, slope and bend worked from its trace.
+    """
+    config = model.decode_config(registers)
+    accumulators = model.Accumulators(config, taps)
+    results = []
+    for number in range(passes + 1):
+        trace = [] if number == 0 else None
+        result = model.run_pass(records, config, first, length, accumulators, trace,
+                                first=number == 0)
+        result.update(accumulators.coefficients())
+        result["kept_line"] = accumulators.kept_line
+        result["kept_integral"] = accumulators.kept_integral
+        if trace is not None:
+            line, slope, bend = line_from_trace(trace)
+            result.update(trace_line=line, trace_slope=slope, trace_bend=bend)
+        results.append(result)
+    return results
+
+
+def line_from_trace(trace):
+    """Line, slope and bend of pass 1's excess phase, worked from its trace.
+
+    Returns (line, slope, bend) with the line None where nothing is kept.
+    The slope is the one that the integral would hold at any ki but 15, so
+    a case at ki 15 shows what a kept integral of 0 replaces.
+    """
+    sums = [0, 0, 0]
+    wraps = 0
+    phase = None
+    updates = 0
+    for row in trace:
+        if "phase_next" not in row:
+            continue
+        if phase is None:
+            phase = row["phase"]
+        wraps += (phase + row["step"] - row["phase_next"]) // model.PH_ONE
+        phase = row["phase_next"]
+        updates += 1
+        block = updates // KEEP_BLOCK - 1
+        if 0 <= block <= 2:
+            sums[block] += wraps * model.PH_ONE + phase
+        if updates == 4 * KEEP_BLOCK - 1:
+            bend = sums[0] - 2 * sums[1] + sums[2]
+            slope = model.saturate(((sums[2] - sums[0]) >> 9) + 32, model.INTEGRAL_MIN,
+                                   model.INTEGRAL_MAX)
+            line = None
+            if abs(bend) <= BEND_LIMIT * KEEP_BLOCK:
+                line = model.saturate((7 * sums[0] - 3 * sums[2]) >> 9, model.KEPT_LOW,
+                                      model.KEPT_HIGH)
+            return line, slope, bend
+    return None, None, None
+
+
+def start_slip(kept_line):
+    """Slip pending at the start of a later pass, +1 skip, -1 stall."""
+    if kept_line is None:
+        return 0
+    if kept_line > model.PH_HIGH:
+        return 1
+    if kept_line < model.PH_LOW:
+        return -1
+    return 0
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -7,10 +7,11 @@
     python3 model/gen_cases.py [--taps N] [--out DIR] [GROUP ...]
 
 A group (workload, offsets, wrap, full, race, crosstalk, norm, settings,
-short) writes only its own cases. A case folder holds records.hex,
-config.hex, seq.hex, expect.hex, coef.hex and info.txt. The bit error
-rate in info.txt compares the detected bits with the channel's own bits at
-the best alignment, and counts erased bits by their detected value.
+short, framing, keep, slips) writes only its own cases. A case folder holds
+records.hex, config.hex, seq.hex, expect.hex, coef.hex and info.txt, and a
+framing case also bits.hex, the channel's own bits. The bit error rate in
+info.txt compares the detected bits with the channel's own bits at the best
+alignment, and counts erased bits by their detected value.
 """
 
 import argparse
@@ -19,6 +20,7 @@
 import os
 import sys
 
+import framing
 import rre_model as model
 from channel import Channel, make_reads
 
@@ -39,6 +41,18 @@
 # its top and bottom rails many times a pass
 FULL_TIMING       = 0x0050
 
+# Framing of every pass, at the -1/286 edge with the signal half a sample
+# from PHASE_INIT, where release 1.1 framed passes 2 to 4 one bit off pass 1
+FRAMING_PHASE     = 0.5
+FRAMING_SEED      = 101
+
+# Swinging timing: a triangle of 0.15 sample about a lock point midway
+# between the wrap thresholds. Period, signal phase and channel come from a
+# sweep of the model for the most skips in a pass.
+SWING             = 0.15
+SWING_PHASE       = 0.0443
+SWING_SEED        = 101
+
 
 # -----------------------------------------------------------------------------
 # File writers
@@ -71,6 +85,19 @@
                 + ["%04X" % value for value in result["readback"]])
 
 
+def write_bits(folder, reads):
+    bits = reads["bits"]
+    words = []
+    for first in range(0, len(bits), 32):
+        word = 0
+        for k, bit in enumerate(bits[first:first + 32]):
+            word |= bit << k
+        words.append("%08X" % word)
+    write_lines(folder, "bits.hex",
+                [HEADER + ": alignment estimate, bit count, channel bits 32 a word from bit 0",
+                 "%04X" % framing.align_estimate(reads), "%04X" % len(bits)] + words)
+
+
 def write_info(folder, items):
     lines = ["generated_by model/gen_cases.py"]
     width = max(len(key) for key, _ in items)
@@ -154,13 +181,61 @@
 
 
 def channel_items(channel, seed):
-    return [
+    items = [
         ("seed",         seed),
         ("offset",       "%.6f" % channel.offset),
         ("signal_phase", "%.4f" % channel.phase),
         ("noise_rms",    "%.2f" % channel.noise),
         ("crosstalk",    " ".join("%.3f" % c for c in channel.crosstalk)),
     ]
+    if channel.swing:
+        items += [("swing",        "%.3f" % channel.swing),
+                  ("swing_period", "%.1f" % channel.swing_period),
+                  ("longest_run",  channel.longest_run)]
+    return items
+
+
+def kept_items(records, writes, first, length, passes, taps, **wanted):
+    """Line and integral that pass 1 keeps, and the slip that starts pass 2.
+
+    The model's kept line is checked against the one worked from pass 1's
+    trace by the datasheet's rule. Each keyword names an item that the case
+    exists for, with its value, so that a case that drifts off its edge
+    stops the generation.
+    """
+    results = framing.run_retry(records, dict(writes), first, length, passes, taps)
+    line = results[0]["kept_line"]
+    if line != results[0]["trace_line"]:
+        raise ValueError("kept line %s, %s from the trace" % (line, results[0]["trace_line"]))
+    frozen = model.decode_config(dict(writes))["ki"] == model.FROZEN
+    slope = 0 if frozen else results[0]["trace_slope"]
+    if line is not None and results[0]["kept_integral"] != slope:
+        raise ValueError("kept integral %d, slope %d from the trace"
+                         % (results[0]["kept_integral"], results[0]["trace_slope"]))
+    bend = results[0]["trace_bend"]
+    items = [("keep_bend", "none" if bend is None else bend)]
+    if line is None:
+        items.append(("kept_line", "none"))
+    else:
+        items += [("kept_line",     line),
+                  ("kept_integral", results[0]["kept_integral"]),
+                  ("trace_slope",   results[0]["trace_slope"]),
+                  ("start_slip",    {1: "skip", -1: "stall", 0: "none"}[framing.start_slip(line)])]
+    found = dict(items)
+    for key, value in wanted.items():
+        if found.get(key) != value:
+            raise ValueError("%s is %s, %s wanted" % (key, found.get(key), value))
+    return items
+
+
+def frame_items(reads):
+    def report(result):
+        items = [("align_estimate", framing.align_estimate(reads))]
+        for number, record in enumerate(result["passes"]):
+            offset, errors, compared = framing.frame(record["bits"], reads)
+            items.append(("pass%d_frame" % number, "%d %d %d" % (offset, errors, compared)))
+        return items
+    return report
 
 
 def pass_items(result, reads, first, length):
@@ -407,6 +482,112 @@
         emit(out, name, channel, seed, reads, [], first, length, 0, taps)
 
 
+# -----------------------------------------------------------------------------
+# Timing kept from pass 1
+# -----------------------------------------------------------------------------
+
+def case_framing(out, taps):
+    # One retry for each seq_passes, since only the last pass is written
+    channel = nominal(offset=-1 / LOCK_EDGE, phase=FRAMING_PHASE)
+    reads = make_reads(channel, FRAMING_SEED)
+    for passes in range(4):
+        name = "framing_%d" % passes
+        emit(out, name, channel, FRAMING_SEED, reads, [], 0, 4096, passes, taps,
+             extra=frame_items(reads))
+        write_bits(os.path.join(out, name), reads)
+
+
+def case_keep(out, taps):
+    # Pass 1 acquires by wrapping away from a PHASE_INIT at a threshold, so
+    # the kept line lies beyond it and pass 2 starts with that slip pending.
+    # Signal phases and PHASE_INIT come from a search of the model for kept
+    # lines of 18433 and -2049, one beyond each threshold.
+    seed = 192
+    for name, phase, phase_init, line in (("start_skip", 0.962, model.PH_HIGH - 1, 18433),
+                                          ("start_stall", 0.3233, model.PH_LOW, -2049)):
+        channel = nominal(offset=0.0, phase=phase)
+        reads = make_reads(channel, seed)
+        writes = [(model.REG_PHASE_INIT, phase_init & 0xFFFF)]
+        emit(out, name, channel, seed, reads, writes, 0, 1024, 1, taps,
+             extra=kept_items(reads["records"], writes, 0, 1024, 1, taps, kept_line=line))
+
+    # Windows at the end of the record, one bit either side of the shortest
+    # that keeps. The keep span's last updates take samples past the record.
+    seed = 193
+    channel = nominal(offset=1 / 500)
+    reads = make_reads(channel, seed)
+    for length, wanted in ((496, {"keep_bend": "none"}), (497, {"start_slip": "none"})):
+        first = model.RECORD_SAMPLES - length
+        emit(out, "keep_%d" % length, channel, seed, reads, [], first, length, 2, taps,
+             extra=kept_items(reads["records"], [], first, length, 2, taps, **wanted))
+
+    # Beyond the lock range the loop still pulls in before the keep span, so
+    # the kept line saturates, low at +1/140 and high at -1/160 from a
+    # PHASE_INIT on the upper threshold. keep_high's bend lies just inside
+    # the limit and keep_bent's just outside, so keep_bent keeps nothing.
+    for name, offset, phase, seed, timing, phase_init, wanted in (
+            ("keep_low",  1 / 140,  0.25, 201, 0x0021, 0, model.KEPT_LOW),
+            ("keep_high", -1 / 160, 0.75, 201, 0x0021, model.PH_HIGH, model.KEPT_HIGH),
+            ("keep_bent", -1 / 128, 0.25, 202, 0x0001, 0, "none")):
+        channel = nominal(offset=offset, phase=phase)
+        reads = make_reads(channel, seed)
+        writes = [(model.REG_TIMING, timing), (model.REG_PHASE_INIT, phase_init)]
+        emit(out, name, channel, seed, reads, writes, 0, 1024, 1, taps,
+             extra=kept_items(reads["records"], writes, 0, 1024, 1, taps, kept_line=wanted))
+
+    # ki 15 keeps an integral of 0 where the slope is not 0
+    seed = 196
+    channel = nominal(offset=1 / 1000)
+    reads = make_reads(channel, seed)
+    writes = [(model.REG_TIMING, 0x00F1)]
+    emit(out, "keep_ki15", channel, seed, reads, writes, 0, 1536, 2, taps,
+         extra=kept_items(reads["records"], writes, 0, 1536, 2, taps, kept_integral=0))
+
+    # ki 14 and an equalizer step of 14 lie next to the frozen setting of
+    # 15, and both must still adapt
+    seed = 197
+    channel = nominal(offset=1 / 1000)
+    reads = make_reads(channel, seed)
+    writes = [(model.REG_TIMING, 0x00E1), (model.REG_EQUALIZER, 0x000E)]
+    emit(out, "keep_ki14", channel, seed, reads, writes, 0, 1536, 1, taps,
+         extra=kept_items(reads["records"], writes, 0, 1536, 1, taps))
+
+    # A retry cut by a core reset in its second pass, and the next retry on
+    # the same records
+    seed = 195
+    channel = nominal()
+    reads = make_reads(channel, seed)
+    emit(out, "cut_first", channel, seed, reads, [], 0, 4096, 3, taps,
+         extra=[("content", "cut by a core reset in pass 2, words not compared")])
+    emit(out, "cut_after", channel, seed, reads, [], 2000, 1000, 1, taps,
+         extra=kept_items(reads["records"], [], 2000, 1000, 1, taps))
+
+
+def case_slips(out, taps):
+    # The loop follows the swing at nearly its full step with the integral
+    # at ki 0 or 1, which sits on a rail for most of the pass. slips_ki0 is
+    # the pass with the most skips found, and the shorter windows end where
+    # the integral is on its top or bottom rail.
+    for name, timing, period, noise, length, rail, fewest in (
+            ("slips_ki0", 0x0001, 94, 1.0, 4096, None, 42),
+            ("rail_ki0", 0x0001, 94, 1.0, 4085, model.INTEGRAL_MAX, 0),
+            ("rail_ki1", 0x0010, 100, 0.5, 4083, model.INTEGRAL_MIN, 0)):
+        channel = Channel(offset=0.0, phase=SWING_PHASE, noise=noise, swing=SWING,
+                          swing_period=period, longest_run=3)
+        reads = make_reads(channel, SWING_SEED)
+        writes = [(model.REG_TIMING, timing)]
+
+        def report(result, reads=reads, writes=writes, length=length, rail=rail, fewest=fewest):
+            last = result["passes"][-1]
+            if rail is not None and last["integral"] != rail:
+                raise ValueError("integral ends at %d, off its rail" % last["integral"])
+            if last["skips"] < fewest:
+                raise ValueError("%d skips, %d wanted" % (last["skips"], fewest))
+            return integral_rails(reads, writes, 0, length, 0, taps)
+
+        emit(out, name, channel, SWING_SEED, reads, writes, 0, length, 0, taps, extra=report)
+
+
 CASES = {
     "workload":  case_workload,
     "offsets":   case_offsets,
@@ -417,6 +598,9 @@
     "norm":      case_norm,
     "settings":  case_settings,
     "short":     case_short,
+    "framing":   case_framing,
+    "keep":      case_keep,
+    "slips":     case_slips,
 }
 
 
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
