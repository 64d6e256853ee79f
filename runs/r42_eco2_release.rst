.. ===========================================================================
.. r42_eco2_release.rst : release run of the ERASED change
.. ===========================================================================

==========================================
r42 Release run of the ERASED change
==========================================

``signoff run signoff/rre_eco2.toml --release`` ran in the clean clone of
run r41, on its build of commit 9b4221d, with an empty home, in 11 minutes.
Every check passed and nothing was open, so the change of release 1.5 is
signed off.

::

   PASS  frozen       5 of 5 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       17 of 17 items passed
   figures: power_mw=18.909 setup_slack_ns=0.962 hold_slack_ns=0.086 synth_cells=26335
   SIGNOFF PASS rre_eco2: 32 passed; not applicable: levels, faults

The same run on the project's own build of that commit gave the same
verdict and figures before run r41 ended.
