.. ===========================================================================
.. r53_halves.rst : pass 1's line through the halves, in the model
.. ===========================================================================

=====================================================
r53 Line through the halves of pass 1 (N7 to N9, N13)
=====================================================

Release 1.8 kept the latest straight line through pass 1's block means, and
nothing in a window under 497 bits or where no line lay straight. In
release 1.8's model, at the reset registers, four passes and CANCEL_TAPS
4:

============ ============================== ====== ===========================================
Seed         Window, offset, phase          Kept   Later passes
============ ============================== ====== ===========================================
30046        3364 + 567, +0.002961, 0.5625  none   a channel bit before pass 1 in every block
31649        2279 + 737, +0.003052, 0.6250  line   a channel bit before pass 1 in the first
                                                   blocks
50001        794 + 464, -0.000406, 0.2500   none   a channel bit after pass 1 in every block
============ ============================== ====== ===========================================

In the new sweep of windows of 256 to 496 bits (random tiny, seeds 50000
to 51999), release 1.8 framed a later pass otherwise in 94 of the 1,976
retries whose pass 1 holds one framing, 86 of them over the whole window.

Pass 1's phase against the channel's
------------------------------------

Pass 1's excess phase was compared with the channel's own phase in pass
1's framing, worked from the channel's offset and phase and a constant
fitted on 400 long retries (spread 0.05 of a sample). In the 1,975 random
tiny retries whose pass 1 holds, pass 1 starts up to 0.65 of a sample from
the channel's phase and ends within 0.08 of it (standard deviation). The
line that a later pass needs is the channel's phase at the start of the
pass, in pass 1's framing. Estimates of it from pass 1's phase, off by
more than 0.4 of a sample in:

=============================================================== ==========
Estimate                                                        Retries
=============================================================== ==========
least squares over the last three quarters                      24
least squares over the last half                                96
least squares over the last third                               461
two halves of the last three quarters (the rule)                27
two halves of the last 2/3, or of the last 7/8                  39 and 43
two halves over blocks of a power of two, 37.5 to 75% of the    150
pass
three spans over blocks of a power of two, 60 to 75% of the     49 to 87
pass
pass 1's phase at the end, with the channel's true slope         1
=============================================================== ==========

The channel's slope alone would place the start within 0.4 of a sample in
all but one retry; the slope that pass 1's phase gives is off by 7 phase
units an update (standard deviation) where the channel's is within 57, and
that error over the pass is what misses.

Trials
------

Each rule was run in the model on the block-framed sweeps, counting the
retries whose pass 1 holds one offset and whose later passes take another
in a block (written pass in brackets), at 4 taps. The least-squares rows
ran in floating point, the others in integer arithmetic; the rows of the
halves other than this rule's ran an earlier integer form of it. A dash
marks a sweep not run.

================================================================ ========= ========= ========== ==========
Rule                                                             tiny      short     short held long held
================================================================ ========= ========= ========== ==========
release 1.8                                                      94 (76)   0         3 (2)      1 (1)
a later pass held within a band of pass 1's recorded phase,      110 (89)  -         141 (118)  -
1/4 sample, integral from pass 1's end
the same, integral from 0                                        75 (67)   -         82 (56)    -
the same, band of 1/32 sample                                    24 (22)   -         -          -
the same, no band, phase every 16 updates                        15 (14)   -         -          -
least squares over the last three quarters, slope held           6 (5)     1 (1)     1 (1)      0
the same, only where release 1.8 keeps nothing                   6 (5)     -         2 (1)      -
the same, refitted by every pass                                 5 (5)     -         1 (1)      -
least squares over the last half                                 24 (21)   -         -          -
two halves of the last three quarters (this rule)                8 (6)     1 (1)     1 (1)      0
the same, ending 16 updates early                                9 (7)     -         -          -
the same, ending 32 updates early                                10 (7)    -         1 (1)      -
the same, integral adapting from KS at ki + 6 and ki + 8         -         1 and 1   -          -
release 1.8's line where straight, else the halves               7 (5)     0         2 (1)      1 (1)
the mean of both lines where release 1.8's is straight           -         0         1 (1)      -
================================================================ ========= ========= ========== ==========

A band about pass 1's phase keeps the later pass at pass 1's own phase in
its first blocks, where pass 1 may lie half a sample from the channel's,
and such a block is framed by a few errors either way. A least-squares
line and the two halves start the later pass near the channel's phase;
they miss where pass 1 locks late or wanders about its line by a third of
a sample. Release 1.8's line where straight keeps seed 20245 framed as
pass 1 but frames 32129 and 41675 otherwise; the mean of both frames the
short sweeps best, but it needs release 1.8's unit beside the halves', 164
flops more than release 1.2's change could place on release 1.1's frozen
tree (run r54). The two halves of the last three quarters were taken: they
do as well as least squares, need only two sums and a division by H, and
have the fewest misses where the long sweeps were run.

The first exact form formed the mean, the rise and the slope with a
multiplier step each and narrower intermediates (20 and 21 bits); the
form taken (datasheet 5.7, 24-bit terms) gave the same counts in every
sweep that both ran.

Result
------

``scripts/framing_sweep.py`` with ``--taps 4`` and ``--taps 2`` on the
model of this rule (``build/eco/src/model`` of commit 764e5cc), retries
whose pass 1 holds one offset, counted as changed (written pass in
brackets), with release 1.8's for the new sweeps:

================================= ======= =========== =========== =========== =========
Sweep                             Retries Release 1.2 Release 1.7 Release 1.8 This rule
================================= ======= =========== =========== =========== =========
design, 4 taps                    72      0           0           0           0
held-out, 4 taps                  160     1           1           1           1
short (300 to 1,000 bits), 4 taps 192     2           2           2           0
random, 4 taps                    2,885   7 (6)       0 (0)       0 (0)       0 (0)
random short, 4 taps              1,483   5 (5)       2 (2)       0 (0)       1 (1)
random held-out, 4 taps           1,982   9 (8)       1 (1)       1 (1)       0 (0)
random short held-out, 4 taps     2,964   7 (5)       5 (4)       3 (2)       1 (1)
random tiny, 4 taps               1,976   94 (76)     94 (76)     94 (76)     8 (6)
random tiny held-out, 4 taps      1,985   84 (63)     84 (63)     84 (63)     12 (10)
random mini, 4 taps               1,991   102 (83)    102 (83)    102 (83)    60 (56)
design, 2 taps                    72      1           1           1           1
held-out, 2 taps                  160     2           0           0           0
short (300 to 1,000 bits), 2 taps 192     4           4           4           0
random, 2 taps                    2,894   9 (8)       0 (0)       0 (0)       0 (0)
random short, 2 taps              1,491   4 (4)       2 (2)       0 (0)       0 (0)
random held-out, 2 taps           1,989   3 (3)       0 (0)       0 (0)       0 (0)
random short held-out, 2 taps     2,973   3 (3)       1 (1)       2 (2)       1 (1)
random tiny, 2 taps               1,986   81 (69)     81 (69)     81 (69)     5 (5)
random tiny held-out, 2 taps      1,987   68 (59)     68 (59)     68 (59)     9 (8)
random mini, 2 taps               1,986   68 (60)     68 (60)     68 (60)     63 (58)
================================= ======= =========== =========== =========== =========

The script's own lines of this rule at 4 taps::

   random: retries 2920: pass 1 holds its offset in 2885, changed 0 (written pass 0); pass 1 slips in 35, changed 2
   random_short: retries 1500: pass 1 holds its offset in 1483, changed 1 (written pass 1); pass 1 slips in 17, changed 0
   random_held: retries 2000: pass 1 holds its offset in 1982, changed 0 (written pass 0); pass 1 slips in 18, changed 1
   random_short_held: retries 3000: pass 1 holds its offset in 2964, changed 1 (written pass 1); pass 1 slips in 36, changed 3
   random_tiny: retries 2000: pass 1 holds its offset in 1976, changed 8 (written pass 6); pass 1 slips in 24, changed 2
   random_tiny_held: retries 2000: pass 1 holds its offset in 1985, changed 12 (written pass 10); pass 1 slips in 15, changed 1
   random_mini: retries 2000: pass 1 holds its offset in 1991, changed 60 (written pass 56); pass 1 slips in 9, changed 2

and at 2 taps::

   random: retries 2920: pass 1 holds its offset in 2894, changed 0 (written pass 0); pass 1 slips in 26, changed 0
   random_short: retries 1500: pass 1 holds its offset in 1491, changed 0 (written pass 0); pass 1 slips in 9, changed 1
   random_held: retries 2000: pass 1 holds its offset in 1989, changed 0 (written pass 0); pass 1 slips in 11, changed 0
   random_short_held: retries 3000: pass 1 holds its offset in 2973, changed 1 (written pass 1); pass 1 slips in 27, changed 1
   random_tiny: retries 2000: pass 1 holds its offset in 1986, changed 5 (written pass 5); pass 1 slips in 14, changed 0
   random_tiny_held: retries 2000: pass 1 holds its offset in 1987, changed 9 (written pass 8); pass 1 slips in 13, changed 1
   random_mini: retries 2000: pass 1 holds its offset in 1986, changed 63 (written pass 58); pass 1 slips in 14, changed 2

and at 3 taps, run for this rule alone::

   random: retries 2920: pass 1 holds its offset in 2887, changed 0 (written pass 0); pass 1 slips in 33, changed 2
   random_short: retries 1500: pass 1 holds its offset in 1489, changed 0 (written pass 0); pass 1 slips in 11, changed 1
   random_held: retries 2000: pass 1 holds its offset in 1984, changed 0 (written pass 0); pass 1 slips in 16, changed 1
   random_short_held: retries 3000: pass 1 holds its offset in 2967, changed 1 (written pass 1); pass 1 slips in 33, changed 3
   random_tiny: retries 2000: pass 1 holds its offset in 1984, changed 10 (written pass 9); pass 1 slips in 16, changed 3
   random_tiny_held: retries 2000: pass 1 holds its offset in 1982, changed 5 (written pass 4); pass 1 slips in 18, changed 2
   random_mini: retries 2000: pass 1 holds its offset in 1989, changed 59 (written pass 55); pass 1 slips in 11, changed 1

The written pass's errors at its block offsets, in bits of the sweep,
against those of releases 1.1 and 1.8:

==================================== ========== =========== =========== ===========
Sweep                                bits       Release 1.1 Release 1.8 This rule
==================================== ========== =========== =========== ===========
random, 4 taps                       7,047,504  8,118       5,900       5,876
random held-out, 4 taps              4,873,973  5,063       3,500       3,504
random short, 4 taps                 1,206,244  3,978       2,783       2,758
random short held-out, 4 taps        2,398,361  7,719       5,299       5,449
random tiny, 4 taps                  746,903    5,139       4,912       3,590
random tiny held-out, 4 taps         747,730    4,910       4,896       3,706
random mini, 4 taps                  376,837    5,327       5,126       4,854
random short, 2 taps                 1,206,244  3,713       2,552       2,545
random short held-out, 2 taps        2,398,361  7,329       4,996       5,023
random tiny, 2 taps                  746,903    5,005       4,726       3,486
random tiny held-out, 2 taps         747,730    4,939       4,802       3,551
random mini, 2 taps                  376,837    5,011       4,880       4,536
==================================== ========== =========== =========== ===========

The written pass makes fewer errors than release 1.1's in every sweep, as
release 1.2's requirement asks, and in the design and held-out sweeps of
run r22 at 4 taps it makes 0 and 0 errors over the aligned span, 110 and
319 over the pass, against release 1.1's 0 and 215, 177 and 820. It makes
fewer than release 1.8's but in three held-out sweeps, where it makes 4,
150 and 27 more (0.1%, 2.8% and 0.5%).

The changed retries of the short sweeps at 4 taps are seeds 20245 (random
short, later passes a channel bit before pass 1 in block 0) and 31649
(random short held-out, blocks 0 and 1); both are listed misses of the
bench (``frame_pullin`` and ``frame_hover``). The design sweep's change at
2 taps (seed 103, phase 0.625) and the held-out sweep's at 4 (seed 202,
phase 0.5) are retries at +1/286 whose pass 1 slips after the start of its
halves and makes 266 and 190 errors over the aligned span, where the later
passes make none.

Bench
-----

``frame_unfit`` (seed 30046) and ``frame_tiny`` (seed 50001) were run on
release 1.8's RTL, from a copy of the patched sources with
``halffit/rtl.patch`` taken off and the other steps of ``offset_p64`` and
``offset_m64`` left out of its bench, with the cases of this rule::

   FRAMING frame_tiny pass 2: offset 812 held in 0 of 4 blocks, 92 errors in 464 outputs at it
   BENCH FAIL 350488.700 ns cycle 41380: frame_tiny pass 2: 4 blocks framed otherwise than pass 1, the first at output 0
   FRAMING frame_unfit pass 2: offset 3373 held in 0 of 5 blocks, 112 errors in 567 outputs at it
   BENCH FAIL 359288.700 ns cycle 42419: frame_unfit pass 2: 5 blocks framed otherwise than pass 1, the first at output 0
   FRAMING frame_hover pass 2: offset 2291 held in 2 of 6 blocks, 100 errors in 737 outputs at it
   BENCH FAIL 373938.700 ns cycle 44149: frame_hover pass 2: 4 blocks framed otherwise than pass 1, the first at output 0

On this rule's RTL (``make eco-bench``)::

   FRAMING frame_unfit pass 2: offset 3373 held in 5 of 5 blocks, 2 errors in 567 outputs at it
   FRAMING frame_tiny pass 2: offset 812 held in 4 of 4 blocks, 2 errors in 464 outputs at it
   FRAMING frame_hover pass 2: offset 2291 held in 4 of 6 blocks, 38 errors in 737 outputs at it
   MISS frame_hover pass 2: 2 blocks framed otherwise than pass 1 as listed, the first at output 0
   FRAMING frame_pullin pass 2: offset 2336 held in 5 of 6 blocks, 83 errors in 774 outputs at it
   MISS frame_pullin pass 2: 1 blocks framed otherwise than pass 1 as listed, the first at output 0

The kept-line cases take new signal phases, found by a search of the
model: ``start_skip`` at 0.9354 and ``start_stall`` at 0.2059 (seed 193)
keep lines of 18,433 and -2,049, one past each wrap threshold.
