.. ===========================================================================
.. r49_framing_repair.rst : pass 1's line fitted late, in the model
.. ===========================================================================

===========================================
r49 Framing repair of the kept timing (V5)
===========================================

Release 1.2 fitted pass 1's line over updates 128 to 511 and held its slope
as the integral of every later pass. Four retries of the nominal channel
showed where that fails, each with the reset registers, CANCEL_TAPS 4 and
four passes:

============ =============================== ===============================================
Seed         Window, offset, phase           Release 1.2
============ =============================== ===============================================
8995         597 + 3201, -0.000107, 0.5625   pass 1 still settling over the fit, held step
                                             about -24 where -2 is needed, later passes
                                             move by a bit four times
10571        94 + 3428, +0.002916, 0.9375    pass 1 slips a cycle inside the fit, later
                                             passes move 14 times
10862        25 + 3807, +0.001838, 0.3125    line slope twice the channel's, later passes
                                             drop a bit six times
9764         1800 + 2225, +0.001503, 0.3125  bend over the limit, nothing kept, later
                                             passes settle a bit from pass 1
============ =============================== ===============================================

All four were traced in the reference model and give the same words on
the RTL. The fault is the fit's place: over updates 128 to 511 pass 1 is
often still acquiring, and the bend test passes a settling curve whose
slope is far off. Holding a wrong slope leaves only the proportional term
to oppose it.

Trials
------

Each rule was run in the model over two block-framed sweeps of four-pass
retries: seeds 8000 to 10919 with windows of 753 to 4,096 bits at random
places, and seeds 20000 to 21499 with windows of 497 to 1,100 bits, both
within the lock range at sixteen phases. A retry counts when a later pass
takes another offset to the channel's bits than pass 1 in a block where
pass 1 is at the offset of its last block, and only where pass 1 holds one
offset over the window (2,886 and 1,481 of the retries in the trials, 2,885
and 1,483 in the script's final framing, which settles a few ties
otherwise).

================================================================ ================ ================
Rule                                                             753 to 4,096     497 to 1,100
================================================================ ================ ================
release 1.2: blocks of 128, one line at update 511, slope held   7 (6 written)    5
blocks doubled up to 1,024, a line at each L, slope held         0                5
blocks chosen from the window, lines at j = 1 to 4, slope held   1                2
blocks chosen from the window, lines at j = 1 and 2, slope held  0                2
the same, the integral adapting from KS                          9 (6 written)    3
================================================================ ================ ================

Fitting the blocks in the later part of pass 1 mends the long windows.
Short windows are where pass 1 acquires over most of the pass, and there
a fit near the end extends its slope error back over more blocks, which
lines up to j = 4 showed. Lines at j = 1 and 2 with blocks chosen from the
window gave the fewest changed retries in both sweeps and were taken.
Letting the integral adapt from KS in the later passes let noise move
them off pass 1's framing more often, so the slope stays held.

Result
------

``scripts/framing_sweep.py`` on release 1.2's model and on the repaired
model in ``build/eco/src/model`` (random and random_short are the two
block-framed sweeps above; design, held and short are those of run r22):

::

   release 1.2, design: retries 72, framing changed in 0
   repair     , design: retries 72, framing changed in 0
   release 1.2, held: retries 160, framing changed in 1
   repair     , held: retries 160, framing changed in 1
   release 1.2, short: retries 192, framing changed in 2
   repair     , short: retries 192, framing changed in 2
   release 1.2, random: retries 2920: pass 1 holds its offset in 2885, changed 7 (written pass 6); pass 1 slips in 35, changed 10
   repair     , random: retries 2920: pass 1 holds its offset in 2885, changed 0 (written pass 0); pass 1 slips in 35, changed 2
   release 1.2, random_short: retries 1500: pass 1 holds its offset in 1483, changed 5 (written pass 5); pass 1 slips in 17, changed 6
   repair     , random_short: retries 1500: pass 1 holds its offset in 1483, changed 2 (written pass 2); pass 1 slips in 17, changed 2

The two retries of the short sweep that still change have windows of 755
and 774 bits, at offsets of +0.00275 and +0.00179. Their pass 1 wobbles by
about a tenth of a sample over its short fit, and the later passes start
one bit off it (seed 20216) or slip once (seed 20245). The held-out retry of
run r22 that changes is the one in which pass 1 itself slips after its
line's blocks, which datasheet 5.7 excepts. The short sweep's two are the
300-bit windows, which keep nothing. Pass 1 runs as in release 1.2, since
the rule acts only on the later passes, so the lock range of datasheet 5.6
stands.

The bench's four new framing retries fail on release 1.2's RTL with the
repaired testbench (framing_shifts 12, every later pass framed otherwise
in most blocks) and pass on the repaired RTL, which matches the model in
every word and readback of the twelve bench runs.
