.. ===========================================================================
.. r58_framing_rule_signoff.rst : sign-off with the framing rule in the bench
.. ===========================================================================

=====================================================================
r58 Sign-off of the six layouts with the framing rule in the bench
=====================================================================

The patch set ``framerule/`` (run r57) changes the bench and the model's
case generator of every configuration that takes release 1.2's change,
and no RTL. ``make signoff-layouts`` on an empty build folder rebuilt
every layout from the sources of commit 20fe835, and each came out as in
run r56: the views of all six equal the committed ones byte for byte, and
sign-off's recorded figures equal run r56's in ``runs/signoff.csv``. The
six configurations were then signed off three at a time (``make -j 3
signoff-branch-NAME SIGNOFF_FLAGS=--record``), each with its own scripts.

============ ============ ========= ======== ======== ====== ================== =============
Config       Sign-off     Setup     Hold     Power    Branch Framing shifts     Own scripts
============ ============ ========= ======== ======== ====== ================== =============
rre_eco1     SIGNOFF PASS +0.247 ns +0.086   26.29 mW 98.0%  0, 5 listed misses pass, 40 min
rre_133      SIGNOFF PASS +0.192 ns +0.082   30.44 mW 98.0%  0, 5 listed misses pass, 40 min
rre_lp       SIGNOFF PASS +0.837 ns +0.069   19.54 mW 94.9%  0, 5 listed misses pass, 64 min
rre_spare    SIGNOFF PASS +0.750 ns +0.064   19.37 mW 94.9%  0, 5 listed misses pass, 58 min
rre_eco2     SIGNOFF PASS +0.750 ns +0.064   19.16 mW 94.9%  0, 5 listed misses pass, 38 min
rre_compact  SIGNOFF PASS +0.705 ns +0.063   19.07 mW 94.9%  0, 5 listed misses pass, 51 min
============ ============ ========= ======== ======== ====== ================== =============

Mutants were 30 of 30 and 18 of 20 in control logic in every
configuration, as in run r56. Release 1.2's change keeps its 71 slow-corner
tree pins over 150 ps, at most 187.2 ps, each at its listed figure.

Excerpts of the logs::

  compact   51 min  passed  SIGNOFF PASS rre_compact: 30 passed; not applicable: frozen, levels, faults, record
  spare     58 min  passed  SIGNOFF PASS rre_spare: 31 passed; not applicable: levels, faults, record
  lp        64 min  passed  SIGNOFF PASS rre_lp: 31 passed; not applicable: levels, faults, record
  eco2      38 min  passed  SIGNOFF PASS rre_eco2: 31 passed; not applicable: levels, faults, record
  eco1      40 min  passed  SIGNOFF PASS rre_eco1: 31 passed; not applicable: levels, faults, record
  g133      40 min  passed  SIGNOFF PASS rre_133: 31 passed; not applicable: levels, faults, record

  open        u_timing.recip_square\[13\]$_DFFE_PP0P_/CLK         187.2 ps, listed 187.2 ps
  open        71 pins at the slow corner, from signoff/clock_slew_open_rre_eco1.tsv

  MISS frame_inside pass 4: 60 blocks break the framing rule as listed, the first at output 0
  MISS frame_pullin pass 4: 2 blocks break the framing rule as listed, the first at output 0

Release 1.1's configuration (``rre``) takes neither the change nor the
bench's patches and was not signed off again.
