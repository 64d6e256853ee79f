.. ===========================================================================
.. r48_compact_release.rst : release run of the compact derivative
.. ===========================================================================

==================================================
r48 Release run, compact derivative
==================================================

``signoff run signoff/rre_compact.toml --release`` ran on the layout of run
r45 (commit 9b88a19, views and record of commit 4446b14) on 4 threads, in
14 minutes. Every check passed with nothing open, the record check against
``runs/signoff.csv`` among them, and the die stayed within its goal of
1.60 mm2. The release bars leave out the kit's extra DRC rules for a block
of over 10,000 cells, which passed in run r45.

::

   figures: bench_pass_cycles=4128 bench_framing_shifts=0 synth_cells=26335 die_area_um2=1.5951e+06
            core_area_um2=1.5377e+06 cell_area_um2=4.4971e+05 wire_length_um=1.4446e+06 power_mw=19.355
            period_ns=8.47 setup_slack_ns=0.55932 hold_slack_ns=0.092363
   SIGNOFF PASS rre_compact: 31 passed; not applicable: frozen, levels, faults
