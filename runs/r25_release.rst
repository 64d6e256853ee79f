.. ===========================================================================
.. r25_release.rst : release run of the sign-off command on release 1.2
.. ===========================================================================

=================
r25 Release run
=================

``signoff run signoff/rre_eco1.toml --release`` ran on the ECO's layout of
r23 with the configuration of commit 9545537, in 12 minutes and into an
output folder of its own. The project holds no ``signoff/pending`` file, so
nothing was open, and the run gave SIGNOFF PASS.

::

   PASS  frozen       6 of 6 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  rtl          7 of 7 items passed, 502 s
   PASS  drc          3 of 3 items passed, 693 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rre_eco1: 32 passed; not applicable: levels, faults

Every goal of the change passed: ``bench_max_framing_shifts`` 0, cells
added 3,277 (at most 3,300), removed 1,029 (at most 1,029), moved and
resized 0, nets rerouted 5,078 (at most 5,200). The record check found
every figure within 2% of those that r23 wrote into ``runs/signoff.csv``. A release leaves the kit's extra DRC rules out for a
design of this size. They ran, clean, in the whole run of r23. Neither run
checks density, which ``make density`` passed on the same GDS.
