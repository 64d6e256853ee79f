.. ===========================================================================
.. r22_framing.rst : framing of later passes, release 1.1 and 1.2 models
.. ===========================================================================

===================================
r22 Framing of later passes (V5)
===================================

Release 1.1 restarted every pass at PHASE_INIT with the integral carried
over, so a later pass near half a sample could lock one sample away from
pass 1 (design review V5). Release 1.2 keeps the line that pass 1's excess
phase follows over updates 256 to 767 and starts every later pass on it,
with the slope held as the integral (datasheet section 5.7).

Two ways of keeping were tried in the model before the rule was fixed. The
integral alone, taken at update 1,024 as the slope, is no frequency
estimate at kp 1, ki 2: it swings between its rails at zero offset, and 71
of the 72 design retries changed framing. Block means of the excess phase
gave a good line, and holding the slope as the integral in later passes
was needed as well. With the integral carried from the previous pass and
still adapting, 3 of the 160 held-out retries changed and the written pass
made 399 errors after output 1,024. Blocks of 256 and of 512 updates gave
the same counts, so the shorter one was taken, which keeps timing for
windows from 753 bits.

The sweeps ran ``scripts/framing_sweep.py`` on ``model/`` (release 1.1) and
on the patched copy in ``build/eco/src/model`` (release 1.2).

::

   release 1.1, design:   retries 72, framing changed in 13
   release 1.1, design:   written pass: 0 errors in 216576 bits after output 1,024 (0.00000), 177 in 290304 over the pass (0.00061)
   release 1.2, design:   retries 72, framing changed in 0
   release 1.2, design:   written pass: 0 errors in 216576 bits after output 1,024 (0.00000), 106 in 290304 over the pass (0.00037)
   release 1.1, held-out: retries 160, framing changed in 22
   release 1.1, held-out: written pass: 215 errors in 481280 bits after output 1,024 (0.00045), 820 in 645120 over the pass (0.00127)
   release 1.2, held-out: retries 160, framing changed in 1
   release 1.2, held-out: written pass: 0 errors in 481280 bits after output 1,024 (0.00000), 319 in 645120 over the pass (0.00049)

The retry that still changes in the held-out sweep (frames by pass, errors
after output 1,024 by pass):

::

   release 1.1  +0.00350  0.5000 202  frames 17,18,18,17  errors 190,0,0,213
   release 1.2  +0.00350  0.5000 202  frames 17,18,18,18  errors 190,0,0,0

Pass 1 slips a cycle after its keep span in both releases, so its
alignment over outputs 1,024 on is that of its last part. The later passes
of release 1.2 follow the kept line, as the datasheet states, and this
retry stays counted as changed. The requirement of no framing change on
the held-out sweep is therefore not met by this measure, and the miss is
listed in the README.

``model/lock_range.py --expect 286`` on the patched model gave the same
table as r10 (pass 1 does not change), lock range -1/286 to +1/286, PASS.
