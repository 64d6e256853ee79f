.. ===========================================================================
.. r55_held_slope.rst : the halves' slope held within the lock range, in the model
.. ===========================================================================

====================================================================
r55 Line through the halves with its slope held (N8, N14, K5)
====================================================================

Run r53's rule framed a later pass otherwise in 8 of the 1,976 random tiny
retries whose pass 1 holds one framing, at 4 taps. In each of the 8, the
slope through the halves (KS / 64, phase units an update) was steeper
than the channel's, in 7 of them steeper than the lock range's 57.3:

====== ======= ============== ============== =================
Seed   Window  Channel slope  Halves' slope  Channel offset
====== ======= ============== ============== =================
50111  339     -53.4          -86.8          -0.003258
50182  273     6.8            62.0           +0.000414
50475  309     1.5            53.7           +0.000089
50575  335     -55.2          -93.5          -0.003368
50712  292     55.6           93.5           +0.003395
51283  383     -51.2          -81.9          -0.003123
51534  324     42.8           76.9           +0.002613
51811  309     38.5           85.0           +0.002350
====== ======= ============== ============== =================

In 50111 pass 1 starts at PHASE_INIT 0, rises to 5,207 by update 96 and
then follows the channel down at a steeper slope than the channel's while
its integral catches up; the halves (updates 90 to 353) hold that, and the
line that they give starts the later passes at 14,833, 0.76 of a sample
above pass 1 at update 32, so block 0 of pass 2 is framed a channel bit
later.
No channel in the lock range rises faster than 1/286 of a sample an output,
57.3 phase units an update, so a steeper rise between the halves is pass 1
still pulling in.

Trials
------

Each was run in the model on the sweeps below at 4 taps, counting as in
run r53 (written pass in brackets):

============================================================== ========= ========== ========= =========
Rule                                                           tiny      tiny held  mini      short held
============================================================== ========= ========== ========= =========
run r53's rule                                                 8 (6)     12 (10)    60 (56)   1 (1)
a later pass on pass 1's own phase, recorded every 64 updates  11 (9)    17 (14)    21 (19)   -
for the first 1,024, then on KS
the slope held within 14,670                                   4 (4)     6 (5)      47 (43)   0 (0)
============================================================== ========= ========== ========= =========

A later pass on pass 1's recorded phase starts where pass 1 started, and in
a first block in which pass 1 lies near half a sample from the channel's
phase it is framed by a few errors either way (seed 50182: pass 1 and
pass 2 frame block 0 at 3,120 with 13 and 14 errors, passes 3 and 4 at
3,119 with 13 and 12). It does better under 256 bits (21 against 47 in
random mini), worse from 256, and it would need 16 registers of 7 bits
more. The trial models were edits of a scratch copy of the model and are
not kept. The slope held within the lock range was taken, at 14,666 (2^22 / 286
rounded up) in the model, the RTL and the datasheet (section 5.7), with
KS's saturation, which it leaves unreachable, taken out.

The slope is mostly not the whole fault. With a line that a later pass
cannot know, the channel's own, from its offset and phase, set on pass 1's
framing by pass 1's mean phase error over its last quarter and with KS
from the channel's offset, the later passes are still framed otherwise
where pass 1 holds in:

============================== =========== ===================
Sweep                          Retries     Channel's own line
============================== =========== ===================
random short, 4 taps           1,483       0
random tiny, 4 taps            1,976       2 (50516, 51111)
random tiny held-out, 4 taps   1,985       1 (60620)
random mini, 4 taps            1,991       9
random short, 2 taps           1,491       0
random tiny, 2 taps            1,986       0
random tiny held-out, 2 taps   1,987       1 (61357)
random mini, 2 taps            1,986       7
============================== =========== ===================

(``scripts/framing_oracle.py``, on the same model.) So in windows of a
few hundred bits even the channel's own line does not
frame every retry as pass 1: at the start of such a pass, pass 1 itself
often lies near half a sample from the channel's phase, and its first
block is framed by a few errors either way.

Result
------

``scripts/framing_sweep.py`` with ``--taps 4``, ``--taps 2`` and
``--taps 3`` on the model of commit ef65f67 (``build/eco/src/model``; the
next commit takes out KS's saturation, which the held slope leaves
unreachable, and changes no figure), retries whose pass 1 holds one
offset, counted as changed (written pass in brackets), against run r53's
rule:

================================= ======= ========= ===============
Sweep                             Retries Run r53   Slope held
================================= ======= ========= ===============
design, 4 taps                    72      0         0
held-out, 4 taps                  160     1         1
short (300 to 1,000 bits), 4 taps 192     0         0
random, 4 taps                    2,885   0 (0)     0 (0)
random short, 4 taps              1,483   1 (1)     1 (1)
random held-out, 4 taps           1,982   0 (0)     0 (0)
random short held-out, 4 taps     2,964   1 (1)     0 (0)
random tiny, 4 taps               1,976   8 (6)     3 (3)
random tiny held-out, 4 taps      1,985   12 (10)   6 (5)
random mini, 4 taps               1,991   60 (56)   47 (43)
design, 2 taps                    72      1         1
held-out, 2 taps                  160     0         0
short (300 to 1,000 bits), 2 taps 192     0         0
random, 2 taps                    2,894   0 (0)     0 (0)
random short, 2 taps              1,491   0 (0)     0 (0)
random held-out, 2 taps           1,989   0 (0)     0 (0)
random short held-out, 2 taps     2,973   1 (1)     0 (0)
random tiny, 2 taps               1,986   5 (5)     3 (3)
random tiny held-out, 2 taps      1,987   9 (8)     6 (5)
random mini, 2 taps               1,986   63 (58)   44 (41)
random, 3 taps                    2,887   0 (0)     0 (0)
random short, 3 taps              1,489   0 (0)     0 (0)
random held-out, 3 taps           1,984   0 (0)     0 (0)
random short held-out, 3 taps     2,967   1 (1)     0 (0)
random tiny, 3 taps               1,984   10 (9)    8 (8)
random tiny held-out, 3 taps      1,982   5 (4)     3 (2)
random mini, 3 taps               1,989   59 (55)   46 (41)
================================= ======= ========= ===============

The script's own lines at 4 taps::

   random: retries 2920: pass 1 holds its offset in 2885, changed 0 (written pass 0); pass 1 slips in 35, changed 2
   random_short: retries 1500: pass 1 holds its offset in 1483, changed 1 (written pass 1); pass 1 slips in 17, changed 0
   random_held: retries 2000: pass 1 holds its offset in 1982, changed 0 (written pass 0); pass 1 slips in 18, changed 1
   random_short_held: retries 3000: pass 1 holds its offset in 2964, changed 0 (written pass 0); pass 1 slips in 36, changed 3
   random_tiny: retries 2000: pass 1 holds its offset in 1976, changed 3 (written pass 3); pass 1 slips in 24, changed 2
   random_tiny_held: retries 2000: pass 1 holds its offset in 1985, changed 6 (written pass 5); pass 1 slips in 15, changed 1
   random_mini: retries 2000: pass 1 holds its offset in 1991, changed 47 (written pass 43); pass 1 slips in 9, changed 3

at 2 taps::

   random: retries 2920: pass 1 holds its offset in 2894, changed 0 (written pass 0); pass 1 slips in 26, changed 0
   random_short: retries 1500: pass 1 holds its offset in 1491, changed 0 (written pass 0); pass 1 slips in 9, changed 1
   random_held: retries 2000: pass 1 holds its offset in 1989, changed 0 (written pass 0); pass 1 slips in 11, changed 0
   random_short_held: retries 3000: pass 1 holds its offset in 2973, changed 0 (written pass 0); pass 1 slips in 27, changed 1
   random_tiny: retries 2000: pass 1 holds its offset in 1986, changed 3 (written pass 3); pass 1 slips in 14, changed 0
   random_tiny_held: retries 2000: pass 1 holds its offset in 1987, changed 6 (written pass 5); pass 1 slips in 13, changed 1
   random_mini: retries 2000: pass 1 holds its offset in 1986, changed 44 (written pass 41); pass 1 slips in 14, changed 2

and at 3 taps::

   random: retries 2920: pass 1 holds its offset in 2887, changed 0 (written pass 0); pass 1 slips in 33, changed 2
   random_short: retries 1500: pass 1 holds its offset in 1489, changed 0 (written pass 0); pass 1 slips in 11, changed 1
   random_held: retries 2000: pass 1 holds its offset in 1984, changed 0 (written pass 0); pass 1 slips in 16, changed 1
   random_short_held: retries 3000: pass 1 holds its offset in 2967, changed 0 (written pass 0); pass 1 slips in 33, changed 3
   random_tiny: retries 2000: pass 1 holds its offset in 1984, changed 8 (written pass 8); pass 1 slips in 16, changed 3
   random_tiny_held: retries 2000: pass 1 holds its offset in 1982, changed 3 (written pass 2); pass 1 slips in 18, changed 1
   random_mini: retries 2000: pass 1 holds its offset in 1989, changed 46 (written pass 41); pass 1 slips in 11, changed 1

The retries framed otherwise where pass 1 holds are, at 4 taps, 20245
(random short, ``frame_pullin``); 50182, 50475 and 51811 (random tiny);
60556, 60681, 60866, 61654, 61664 and 61937 (random tiny held-out). The
design sweep's change at 2 taps (seed 103, phase 0.625) and the held-out
sweep's at 4 (seed 202, phase 0.5) are run r53's retries at +1/286 whose
pass 1 slips after the start of its halves.

The written pass's errors at its block offsets, in bits of the sweep,
against those of releases 1.1 and 1.8 and run r53's rule (from run r53):

==================================== ========== =========== =========== ======== ==========
Sweep                                bits       Release 1.1 Release 1.8 Run r53  Slope held
==================================== ========== =========== =========== ======== ==========
random, 4 taps                       7,047,504  8,118       5,900       5,876    5,876
random held-out, 4 taps              4,873,973  5,063       3,500       3,504    3,511
random short, 4 taps                 1,206,244  3,978       2,783       2,758    2,758
random short held-out, 4 taps        2,398,361  7,719       5,299       5,449    5,447
random tiny, 4 taps                  746,903    5,139       4,912       3,590    3,574
random tiny held-out, 4 taps         747,730    4,910       4,896       3,706    3,612
random mini, 4 taps                  376,837    5,327       5,126       4,854    4,563
random short, 2 taps                 1,206,244  3,713       2,552       2,545    2,541
random short held-out, 2 taps        2,398,361  7,329       4,996       5,023    5,020
random tiny, 2 taps                  746,903    5,005       4,726       3,486    3,462
random tiny held-out, 2 taps         747,730    4,939       4,802       3,551    3,536
random mini, 2 taps                  376,837    5,011       4,880       4,536    4,212
==================================== ========== =========== =========== ======== ==========

The written pass makes fewer errors than release 1.1's in every sweep, as
release 1.2's requirement asks, and in the design and held-out sweeps of
run r22 at 4 taps it makes 0 and 0 errors over the aligned span, 110 and
319 over the pass, as under run r53's rule. It makes fewer than release
1.8's but in three held-out sweeps, where it makes 11, 148 and 24 more
(0.3%, 2.8% and 0.5%).

Bench
-----

On the RTL with the slope held (``make eco-bench`` and ``make lp-bench``,
both passing)::

   FRAMING frame_unfit pass 2: offset 3373 held in 5 of 5 blocks, 2 errors in 567 outputs at it
   FRAMING frame_tiny pass 2: offset 812 held in 4 of 4 blocks, 2 errors in 464 outputs at it
   FRAMING frame_hover pass 2: offset 2291 held in 6 of 6 blocks, 16 errors in 737 outputs at it
   FRAMING frame_pullin pass 2: offset 2336 held in 5 of 6 blocks, 83 errors in 774 outputs at it
   MISS frame_pullin pass 2: 1 blocks framed otherwise than pass 1 as listed, the first at output 0

``frame_hover`` is framed as pass 1 in every block, and it joins the
framing cases that must hold. Its pass 1 makes 23 errors in 737 outputs
and its later passes 16, 14 and 12, so it runs without the 1% error
bound; its first run with the bound failed on that alone::

   BENCH FAIL 3213988.700 ns cycle 379456: frame_hover pass 2: 16 errors in 737 outputs at pass 1's offset, over 1%

``keep_low`` (-1/140, signal phase 0.25, seed 201) and ``keep_high``
(+1/160, 0.5, seed 201) now run a full window, since over a window of 600
bits the held slope no longer takes the line to its saturation (the first
generation stopped on ``kept_line is -6557, -18432 wanted``). They keep
lines of -18,432 and 34,816 with KS at -3,635 and 3,698, both ends of the
held slope.

The bench of this rule run on run r53's RTL, from a clean copy of the
tree with ``halffit/rtl.patch`` of commit e9d579b, fails on
``frame_hover`` and on the cases whose slope the rule holds::

   BENCH FAIL 142973.600 ns cycle 16880: case full_m128 word 0: 66626221, model 66244330
   BENCH FAIL 143303.930 ns cycle 16919: case full_p128 word 0: 57732011, model 2e677330
   BENCH FAIL 827038.700 ns cycle 97643: case framing_1 word 3: 666e677f, model 664e677f
   FRAMING frame_hover pass 2: offset 2291 held in 4 of 6 blocks, 38 errors in 737 outputs at it
   BENCH FAIL 3214038.700 ns cycle 379461: frame_hover pass 2: 2 blocks framed otherwise than pass 1, the first at output 0
