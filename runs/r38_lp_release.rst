.. ===========================================================================
.. r38_lp_release.rst : release run of the low-power build
.. ===========================================================================

========================================
r38 Release run of the low-power build
========================================

``signoff run signoff/rre_lp.toml --release`` ran in the clone of run r37,
on the layout that its ``make signoff`` had just built, in 9 minutes. It
gave SIGNOFF PASS with nothing open.

::

   SIGNOFF PASS rre_lp: 32 passed; not applicable: levels, faults
   figures: power_mw=19.288 setup_slack_ns=1.0137 hold_slack_ns=0.076496 synth_cells=26320

The project's own pending rows name releases 1.1 and 1.2 alone (their
clock slew), and none of them applies to the build.
