.. ===========================================================================
.. r59_new_machine_signoff.rst : the six layouts rebuilt and signed off anew
.. ===========================================================================

=====================================================================
r59 The six layouts rebuilt on a new machine and signed off again
=====================================================================

A new machine started with an empty build folder. ``make
signoff-layouts`` rebuilt every layout from the sources of commit
a8aceb3 in 20 minutes, and the six configurations that take release
1.2's change were then signed off three at a time (``make -j 3
signoff-branch-NAME SIGNOFF_FLAGS=--record``, four threads each), each
with its own scripts. The commits after 20fe835, the sources of run r58,
change only the framing scripts, which neither the build nor sign-off
runs, so the RTL, the patches and the bench are those of run r58.

Every recorded figure came out as in runs r56 and r58: ``--record``
left ``runs/signoff.csv`` unchanged.

============ ============ ========= ======== ======== ====== ================== =============
Config       Sign-off     Setup     Hold     Power    Branch Framing shifts     Own scripts
============ ============ ========= ======== ======== ====== ================== =============
rre_eco1     SIGNOFF PASS +0.247 ns +0.086   26.29 mW 98.0%  0, 5 listed misses pass, 39 min
rre_133      SIGNOFF PASS +0.192 ns +0.082   30.44 mW 98.0%  0, 5 listed misses pass, 40 min
rre_lp       SIGNOFF PASS +0.837 ns +0.069   19.54 mW 94.9%  0, 5 listed misses pass, 48 min
rre_spare    SIGNOFF PASS +0.750 ns +0.064   19.37 mW 94.9%  0, 5 listed misses pass, 40 min
rre_eco2     SIGNOFF PASS +0.750 ns +0.064   19.16 mW 94.9%  0, 5 listed misses pass, 40 min
rre_compact  SIGNOFF PASS +0.705 ns +0.063   19.07 mW 94.9%  0, 5 listed misses pass, 32 min
============ ============ ========= ======== ======== ====== ================== =============

Mutants were 100% overall and 90% in control logic (18 of 20) in every
configuration; the two survivors of release 1.2's change are those of
design review N13. Release 1.2's change keeps its 71 slow-corner tree
pins over 150 ps, at most 187.2 ps, each at its listed figure, and none
at the fast corner.

Excerpts of the logs::

  compact   32 min  passed  SIGNOFF PASS rre_compact: 30 passed; not applicable: frozen, levels, faults, record
  spare     40 min  passed  SIGNOFF PASS rre_spare: 31 passed; not applicable: levels, faults, record
  lp        48 min  passed  SIGNOFF PASS rre_lp: 31 passed; not applicable: levels, faults, record
  eco2      40 min  passed  SIGNOFF PASS rre_eco2: 31 passed; not applicable: levels, faults, record
  eco1      39 min  passed  SIGNOFF PASS rre_eco1: 31 passed; not applicable: levels, faults, record
  g133      40 min  passed  SIGNOFF PASS rre_133: 31 passed; not applicable: levels, faults, record

  open        u_timing.recip_square\[13\]$_DFFE_PP0P_/CLK         187.2 ps, listed 187.2 ps
  open        71 pins at the slow corner, from signoff/clock_slew_open_rre_eco1.tsv
  open        0 pins at the fast corner, from signoff/clock_slew_open_rre_eco1.tsv

  MISS frame_before pass 4: 9 blocks break the framing rule as listed, the first at output 0
  MISS frame_inside pass 4: 60 blocks break the framing rule as listed, the first at output 0
  MISS frame_pullin pass 4: 2 blocks break the framing rule as listed, the first at output 0

Release 1.1's configuration (``rre``) takes neither the change nor the
bench's patches; its layout was rebuilt but not signed off again.
