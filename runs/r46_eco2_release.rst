.. ===========================================================================
.. r46_eco2_release.rst : release run of the ECO with spares by place
.. ===========================================================================

===================================================
r46 Release run, ERASED change with spares by place
===================================================

``signoff run signoff/rre_eco2.toml --release`` ran on the layout of run
r43 (commit 6de2b46) on 4 threads, in 19 minutes. Every check passed with
nothing open, and the goals held: no cell added, removed, moved or resized,
and 28 nets rerouted against the bound of 33. The release bars leave out
the kit's extra DRC rules for a block of over 10,000 cells, which passed in
run r43.

::

   figures: bench_pass_cycles=4128 bench_framing_shifts=0 synth_cells=26335 die_area_um2=2.1334e+06
            core_area_um2=2.0693e+06 cell_area_um2=4.4699e+05 wire_length_um=1.4298e+06 power_mw=18.904
            period_ns=8.47 setup_slack_ns=0.96243 hold_slack_ns=0.086758
   SIGNOFF PASS rre_eco2: 32 passed; not applicable: levels, faults
