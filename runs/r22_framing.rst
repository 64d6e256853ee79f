.. ===========================================================================
.. r22_framing.rst : framing of later passes, release 1.1 and 1.2 models
.. ===========================================================================

===================================
r22 Framing of later passes (V5)
===================================

Release 1.1 restarted every pass at PHASE_INIT with the integral carried
over, so a later pass near half a sample could lock one sample away from
pass 1 (design review V5). Release 1.2 keeps the line that pass 1's excess
phase follows over updates 128 to 511 and starts every later pass on it,
with the slope held as the integral (datasheet section 5.7).

Several ways of keeping were tried in the model before the rule was fixed.

================================================ ================ ================
Rule                                             Design sweep     Held-out sweep
================================================ ================ ================
release 1.1, phase restarts, integral carried    13 of 72         22 of 160
integral at update 1,024 as the slope            71 of 72         not run
two blocks of 256, integral carried              0 of 72          3 of 160
two blocks of 256, slope held as the integral    0 of 72          1 of 160
integral reset at every pass, no line            8 of 72          not run
three blocks of 128, bend check (release 1.2)    0 of 72          1 of 160
================================================ ================ ================

The integral alone is no frequency estimate at kp 1, ki 2: it swings
between its rails at zero offset. Block means of the excess phase give a
good line, and holding the slope as the integral was needed as well. The
design review of the change (findings T1 to T3) then showed that a line
fitted blindly over a span in which pass 1 slips or still acquires starts
the later passes one or two samples off, that windows too short for the
span kept nothing, and that a floored slope biases the held step. The rule
was therefore changed to three blocks of 128 updates with a check that the
middle mean lies within a quarter sample of the line through the outer
ones, a rounded slope, and a restart exactly as pass 1 where nothing is
kept. Three blocks of 128 gave the same counts as two of 256 and keep
timing for windows from 497 bits.

The sweeps ran ``scripts/framing_sweep.py`` on ``model/`` (release 1.1) and
on the patched copy in ``build/eco/src/model`` (release 1.2).

::

   release 1.1, design:   retries 72, framing changed in 13
   release 1.1, design:   written pass: 0 errors in 216576 bits of the aligned span (0.00000), 177 in 290304 over the pass (0.00061)
   release 1.2, design:   retries 72, framing changed in 0
   release 1.2, design:   written pass: 0 errors in 216576 bits of the aligned span (0.00000), 112 in 290304 over the pass (0.00039)
   release 1.1, held-out: retries 160, framing changed in 22
   release 1.1, held-out: written pass: 215 errors in 481280 bits of the aligned span (0.00045), 820 in 645120 over the pass (0.00127)
   release 1.2, held-out: retries 160, framing changed in 1
   release 1.2, held-out: written pass: 0 errors in 481280 bits of the aligned span (0.00000), 321 in 645120 over the pass (0.00050)
   release 1.1, short:    retries 192, framing changed in 32
   release 1.2, short:    retries 192, framing changed in 2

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
listed in the README. The two changes of the short sweep are 300-bit
windows, which keep nothing and restart as pass 1.

Beyond the lock range the change helps framing but not the error count.
On 192 retries at -1/273, -1/261, -1/250, +1/250, +1/261 and +1/273 (16
phases, seeds 401 and 402) framing changed in 41 retries in release 1.1 and
6 in release 1.2, and the written pass made 1,423 and 1,681 errors after
output 1,024. This is outside every target and is listed as a weakness.

``model/lock_range.py --expect 286`` on the patched model gave the same
table as r10 (pass 1 does not change), lock range -1/286 to +1/286, PASS.
