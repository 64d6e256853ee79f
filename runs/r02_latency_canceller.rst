.. ===========================================================================
.. r02_latency_canceller.rst : latency measurement and the canceller delay
.. ===========================================================================

=====================================================
r02 and r03 Adaptation latency and the target delay
=====================================================

The first latency measurement (two copies of the design, one target sample
perturbed) read 10 cycles on sample slots and 11 where a skip or a stall came
next, against the limit of 10. Samples on skip slots read 10.

::

   workload pass 0 sample 68:  slot cycle 106, accumulator 117, next slot a stall
   workload pass 0 sample 661: slot cycle 700, accumulator 711, next slot a skip

The canceller delayed the target by one sample so that tap 1 was its cursor,
so a target sample entered r only with the sample that the next slot took.
The fix runs the neighbor reads one sample ahead and uses the target in its
own slot (finding S5, plan section 4.1). The causal measurement also showed
samples that the interpolator phase gives no weight (q = 0 or 32) reaching
11 or 12, and the measurement was changed to time the pipeline from the
first window that holds the sample (plan section 2.4).

================= =============== =============== ==================
Run               Sample slots    Skip slots      Causal, sample
================= =============== =============== ==================
r02 before        10 (11 at slip) 10              12
r03 after         9               10              11 (41 zero-weight)
================= =============== =============== ==================

r03 measured 1,888 samples over the cases workload, offset_p64,
offset_m64, full_m128, wrap and end_skip, with 12 skips and 51 stalls, in
26 s. The gate-level measurement has not been run.
