.. ===========================================================================
.. r51_late_fit.rst : pass 1's line fitted at every block, in the model
.. ===========================================================================

==================================================
r51 Late line fit for windows under 1,009 bits (N1)
==================================================

Release 1.7 kept L at 128 for windows under 1,009 bits and fitted lines
only at the ends of blocks 3 and 4, over updates 128 to 639. Two retries
of the nominal channel showed what that leaves, each with the reset
registers, CANCEL_TAPS 4 and four passes:

============ =============================== ===============================================
Seed         Window, offset, phase           Release 1.7
============ =============================== ===============================================
20245        2321 + 774, +0.001791, 0.9375   line kept at update 639 through pass 1's
                                             pull-in, KS 3,124 where the channel needs
                                             about 1,875; block 0 of every later pass a
                                             channel bit before pass 1's
20216        409 + 755, +0.002747, 0.6875    both lines bent (-664,098 against 524,288),
                                             nothing kept; every bit of the later passes
                                             a channel bit after pass 1's
============ =============================== ===============================================

Pass 1's block means in those retries rise by 2,649, 4,558, 7,812 and
3,170 (seed 20245) where the channel's slope gives 3,755 a block: near the
edges of the lock range the loop at the reset TIMING rings for most of a
short window, and a line through three blocks 128 apart takes its slope
from the ringing. A later pass that holds that slope settles a sample
away, since only the proportional term opposes the error.

Trials
------

Each rule was run in the model on the block-framed sweeps random (seeds
8000 to 10919, 753 to 4,096 bits) and random_short (seeds 20000 to 21499,
497 to 1,100 bits) at four taps, counting the retries whose pass 1 holds
one offset and whose later passes take another in a block where pass 1 is
at its last block's offset. Most rules were also run on the held-out
sweeps random_short_held (seeds 30000 to 32999) and random_held (seeds
40000 to 41999), on which no rule was designed; a dash marks a sweep not
run for that rule.

========================================================= ======= ======= ============ ============
Rule                                                      random  short   short held   long held
========================================================= ======= ======= ============ ============
release 1.7: lines at blocks 3 and 4, slope held          0       2       5            1
a line at every block from 3, blocks two apart            -       2       -            -
the same, outer blocks four apart from block 5            0       0       3            1
the same, the integral adapting from KS at ki             -       2       -            -
the same at ki + 2                                        -       198     -            -
the same at ki + 4                                        -       0       11           -
the same at ki + 6                                        -       -       3            -
the same, phase held within 1/4 sample of pass 1's means  -       -       2            -
release 1.7, timing and canceller restarted below 1,009   -       11      28           -
========================================================= ======= ======= ============ ============

Fitting at every block puts the kept line at the end of pass 1, where the
loop has rung out, and lines through blocks four apart halve the slope's
error from the wander: the two retries above and the short sweep's other
misses are framed as pass 1, and the held-out short sweep drops from 5 to
3. An adapting integral and a restarted canceller each moved as many or
more retries off pass 1's framing, at a higher error rate where the
canceller restarts (4,151 errors in the written pass against 2,787). A
phase held within a quarter sample of pass 1's block means in the later
passes framed 2 of the held-out short sweep's retries otherwise at 4 taps
and 1 at 2 taps, one fewer than the rule in each, with the same written
pass at 4 taps; holds of an eighth and a sixteenth of a sample framed 6
and 13 otherwise, since pass 1 itself strays that far from its means. It
was not taken: it still misses, it would need pass 1's block means in every
later pass and a clamp in the loop cycle, and it was not run on the other
sweeps. The rule with lines four apart was taken.

The first RTL of the rule kept the last five block sums (31 bits each),
62 registers more than release 1.7, which release 1.2's change could not
place on release 1.1's frozen tree. The unit keeps their means instead
(each sum shifted right by log2 L, 21 bits), which truncates a mean to a
whole phase step. The sweeps below are those of the means; the sums gave
the same counts in every random sweep that both ran.

Result
------

``scripts/framing_sweep.py`` with ``--taps 4`` and ``--taps 2`` on release
1.2's model, release 1.7's and this rule's (``build/eco/src/model``),
retries whose pass 1 holds one offset, counted as changed (written pass in
brackets):

================================= ======= =========== =========== =========
Sweep                             Retries Release 1.2 Release 1.7 This rule
================================= ======= =========== =========== =========
design, 4 taps                    72      0           0           0
held-out, 4 taps                  160     1           1           1
short (300 to 1,000 bits), 4 taps 192     2           2           2
random, 4 taps                    2,885   7 (6)       0 (0)       0 (0)
random short, 4 taps              1,483   5 (5)       2 (2)       0 (0)
random held-out, 4 taps           1,982   9 (8)       1 (1)       1 (1)
random short held-out, 4 taps     2,964   7 (5)       5 (4)       3 (2)
design, 2 taps                    72      1           1           1
held-out, 2 taps                  160     2           0           0
short (300 to 1,000 bits), 2 taps 192     4           4           4
random, 2 taps                    2,894   9 (8)       0 (0)       0 (0)
random short, 2 taps              1,491   4 (4)       2 (2)       0 (0)
random held-out, 2 taps           1,989   3 (3)       0 (0)       0 (0)
random short held-out, 2 taps     2,973   3 (3)       1 (1)       2 (2)
================================= ======= =========== =========== =========

The script's own lines of this rule at 4 taps::

   random: retries 2920: pass 1 holds its offset in 2885, changed 0 (written pass 0); pass 1 slips in 35, changed 2
   random_short: retries 1500: pass 1 holds its offset in 1483, changed 0 (written pass 0); pass 1 slips in 17, changed 2
   random_held: retries 2000: pass 1 holds its offset in 1982, changed 1 (written pass 1); pass 1 slips in 18, changed 1
   random_short_held: retries 3000: pass 1 holds its offset in 2964, changed 3 (written pass 2); pass 1 slips in 36, changed 7

and at 2 taps::

   random: retries 2920: pass 1 holds its offset in 2894, changed 0 (written pass 0); pass 1 slips in 26, changed 0
   random_short: retries 1500: pass 1 holds its offset in 1491, changed 0 (written pass 0); pass 1 slips in 9, changed 3
   random_held: retries 2000: pass 1 holds its offset in 1989, changed 0 (written pass 0); pass 1 slips in 11, changed 0
   random_short_held: retries 3000: pass 1 holds its offset in 2973, changed 2 (written pass 2); pass 1 slips in 27, changed 5

The written pass's errors at its block offsets in the random short sweep
at 4 taps are 2,783 in 1,206,244 bits with this rule, 2,787 with release
1.7's and 2,794 with release 1.2's.

The changed retries of the design, held-out and short sweeps of run r22
are those whose pass 1 slips a cycle after its line's blocks (at +1/286)
and 300-bit windows, which keep nothing. The retries of the held-out
sweeps that change with this rule:

=========== =============================== ====== ============================================
Seed, taps  Window, offset, phase           Kept   Later passes (offsets of passes 2 to 4)
=========== =============================== ====== ============================================
30046, 4    3364 + 567, +0.002961, 0.5625   none   3372 in every block, pass 1 at 3373
31649, 4    2279 + 737, +0.003052, 0.6250   line   2290 in the first blocks, pass 1 at 2291
32129, 4    2360 + 878, +0.001780, 0.7500   line   passes 2 and 3 2376 in a block, pass 4 held
41675, 4    2209 + 1134, +0.003441, 0.9375  line   pass 4 2219 in a block, pass 1 at 2220
31006, 2    1296 + 572, +0.001169, 0.1875   none   1313 in every block, pass 1 at 1312
32964, 2    1184 + 963, +0.003049, 0.2500   line   1197 in the first blocks, pass 1 at 1198
=========== =============================== ====== ============================================

Bench
-----

The cases of seeds 20245 (``frame_pullin``, in run ``offset_m64``) and
20216 (``frame_unkept``, in ``offset_p64``) frame every block of every pass
against pass 1's offset and the channel's bits. On release 1.7's RTL, with
the other steps of those two runs left out of a copy of the bench so that
the runs reach them::

   FRAMING frame_pullin pass 2: offset 2336 held in 5 of 6 blocks, 80 errors in 774 outputs at it
   BENCH FAIL 376838.700 ns cycle 44491: frame_pullin pass 2: 1 blocks framed otherwise than pass 1, the first at output 0
   FRAMING frame_unkept pass 2: offset 426 held in 0 of 6 blocks, 138 errors in 755 outputs at it
   BENCH FAIL 375238.700 ns cycle 44302: frame_unkept pass 2: 6 blocks framed otherwise than pass 1, the first at output 0

On the late fit's RTL (``make eco-bench``) every bench run passes with
framing_shifts 0, and every pass matches the model word for word::

   FRAMING frame_pullin pass 4: offset 2336 held in 6 of 6 blocks, 123 errors in 774 outputs at it
   FRAMING frame_unkept pass 4: offset 426 held in 6 of 6 blocks, 2 errors in 755 outputs at it

``frame_pullin``'s later passes make 59, 111 and 123 errors at pass 1's
offset (7.6 to 15.9%), against pass 1's 22 (2.8%), over the framing test's
bound of 1%; release 1.7's later passes of the same retry made 78, 102 and
134 errors at their own offsets in the model. Its run leaves out the bound
(design review N3).
