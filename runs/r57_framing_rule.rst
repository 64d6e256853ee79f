.. ===========================================================================
.. r57_framing_rule.rst : the framing rule counted block by block
.. ===========================================================================

====================================================================
r57 The framing rule counted block by block (N8, N9, N16, N17)
====================================================================

The framing rule of interface section 4: in every block of 64 outputs in
which pass 1 holds one framing, the written pass takes pass 1's framing,
and past a slip of pass 1 that comes after the start of its halves it may
instead keep the line's, pass 1's before the slip. Run r55 and the bench
compared a later pass only with pass 1's offset over its reference span,
in blocks of 128, and the sweeps only in blocks where pass 1 lay at its
last offset, so a pass 1 that slips was never compared block by block
(review N16). This run counts the rule on release 1.9 as it stands; no
RTL, model rule or layout changed.

Method
------

``scripts/framing_sweep.py`` (commit 2746584) frames every pass in blocks
of 64 outputs, or over the whole window under 128 outputs, each block at
the offset with the fewest errors within 16 of the channel's estimate. A
block is checked where pass 1 takes the same offset in it and in the
blocks on either side; a later pass must take pass 1's offset there, or
past a slip of pass 1 in a block after the one in which its halves start
(output n - 2H), pass 1's offset in that block. A retry counts where
pass 1 holds one offset in every block, or slips, and as broken where
any later pass breaks the rule (written pass in brackets). The sweep
``random_micro`` draws windows of 32 to 127 bits (seeds 80000 to 81999);
22 of them end so near the record that under 32 outputs are framed, and
are not counted. ``scripts/framing_oracle.py`` runs the later passes on
the channel's own line, and ``scripts/framing_replay.py`` runs them at
pass 1's own slot kinds and phases, slot by slot. Every script ran on
the model of release 1.9 (``build/eco/src/model``; the patch set
``framerule/`` changes only the case generator and ``framing.py``) at the
reset settings, 14 processes.

Result
------

=================== ============ ================ ============== ================ ============== ================ ==============
Sweep               Bits         4 taps, holds    4 taps, slips  2 taps, holds    2 taps, slips  3 taps, holds    3 taps, slips
=================== ============ ================ ============== ================ ============== ================ ==============
random              753 to 4,096 0 (0) of 2,811   20 (20) of 109 0 (0) of 2,825   12 (12) of 95  0 (0) of 2,817   14 (14) of 103
random held-out     753 to 4,096 0 (0) of 1,947   11 (11) of 53  0 (0) of 1,948   9 (9) of 52    0 (0) of 1,945   11 (11) of 55
random short        497 to 1,100 1 (1) of 1,450   12 (12) of 50  0 (0) of 1,461   5 (5) of 39    0 (0) of 1,459   5 (5) of 41
short held-out      497 to 1,100 1 (1) of 2,897   21 (21) of 103 0 (0) of 2,912   13 (13) of 88  1 (1) of 2,903   16 (16) of 97
random tiny         256 to 496   4 (4) of 1,913   6 (6) of 87    5 (5) of 1,928   3 (3) of 72    5 (5) of 1,925   3 (3) of 75
tiny held-out       256 to 496   4 (4) of 1,935   6 (6) of 65    6 (6) of 1,936   6 (6) of 64    5 (3) of 1,934   5 (5) of 66
random mini         128 to 255   52 (45) of 1,919 0 (0) of 81    40 (34) of 1,923 1 (1) of 77    48 (45) of 1,922 0 (0) of 78
random micro        32 to 127    97 (87) of 1,978 none slip      74 (70) of 1,978 none slip      88 (82) of 1,978 none slip
=================== ============ ================ ============== ================ ============== ================ ==============

The old count, in blocks of 128 at pass 1's last offset, gave the same
figures as run r55 in every sweep that both ran.

Of the retries of 497 bits or more that break the rule, 58 of 66 at 4
taps, all 39 at 2 taps and 44 of 47 at 3 taps break it only in blocks
before the halves' start, with a pass 1 that slips: pass 1 slips a cycle
while it acquires, and the later passes hold the line's framing from
their first bit. Seed 8631 (``frame_before``, 2,728 bits at +1/315):
pass 1 holds offset +1 with no errors over blocks 0 to 9 and slips to 0
in block 9; every later pass holds 0 with no errors over the whole
window, so blocks 0 to 8 break. Seeds 9071 and 9310, at +1/299 and
+1/300, break it on both sides of the halves' start: pass 1 slips several
cycles over the window. Under 256 bits almost every broken retry has a
pass 1 that holds.

A search of seeds 1 to 1,200 at +1/333, phase 1/8 and the window 17 +
3,973 (``python3 scripts/framing_search.py build/eco/src/model --offset
1/333 --phase 0.125 --first 17 --length 3973 --seeds 1-1200``) found four retries whose pass 1 slips after its halves
start (block 15): in seed 838 the written pass keeps pass 1's framing
before the slip, as the rule allows; in seed 173 it takes pass 1's
framing after the slip from its first bit; in seed 165 (``frame_inside``)
pass 1 holds +1 to block 35 and 0 from block 36, and every later pass
holds +2 over the whole window, a third framing; seed 932 slips before
and inside its halves. Three of the four break the rule.

With the channel's own line, and at pass 1's own sampling points
(retries broken where pass 1 holds / where it slips, written pass in
brackets):

=================== =============== ================= =================== ===============
Sweep               4 taps, own     4 taps, pass 1's  2 taps, own line    2 taps, pass
                    line            points                                1's points
=================== =============== ================= =================== ===============
random              0 / 20 (20)     56 (46) / 3 (3)   0 / 12 (12)         57 (46) / 1 (1)
random held-out     1 (1) / 12 (12) 53 (42) / 1 (1)   0 / 9 (9)           41 (39) / 0
random short        1 (1) / 11 (11) 35 (28) / 5 (4)   0 / 5 (5)           38 (32) / 0
short held-out      2 (2) / 22 (22) 67 (57) / 6 (5)   0 / 14 (14)         58 (50) / 0
random tiny         1 (1) / 13 (13) 36 (31) / 4 (4)   0 / 6 (6)           39 (31) / 0
tiny held-out       0 / 13 (13)     44 (37) / 1 (1)   1 (1) / 10 (10)     31 (25) / 1 (1)
random mini         5 (5) / 7 (7)   44 (40) / 0       7 (7) / 7 (7)       42 (37) / 1 (0)
random micro        54 (48) / none  78 (69) / none    47 (44) / none      53 (51) / none
=================== =============== ================= =================== ===============

At 3 taps the channel's own line breaks it in 0 / 16, 0 / 11, 0 / 5,
0 / 18, 1 / 8, 1 / 12, 11 / 8 and 62 / none of the same sweeps, and pass
1's points in 56 / 3, 39 / 1, 29 / 2, 62 / 3, 45 / 1, 38 / 1, 44 / 0 and
70 / none.

The channel's own line breaks the rule in as many retries whose pass 1
slips as pass 1's line does: no line carries a slip of pass 1. At pass
1's own slot kinds and phases the later passes follow its slips, but they
break the rule in about 2% of the retries whose pass 1 holds, at every
window length. Seed 8023 (3,820 bits): pass 1 frames block 0 at its
offset with 5 errors while it acquires; the later passes, at the same
sampling points with the coefficients that they reuse, frame it a bit
earlier with 8, and hold pass 1's offset with no errors from block 1 on.
Where pass 1 acquires near half a sample, a block is framed by a few
errors either way, and the reused canceller and equalizer decide it.

Bench
-----

The patch set ``framerule/`` (commit 20fe835) checks the same rule in the
bench and in the case generator, in blocks of 64 around pass 1's
reference offset. On release 1.9's RTL (``build/eco/src``) in Verilator,
runs ``offset_p64`` and ``offset_m64`` passed with the five listed misses,
each pass of each printing ``MISS``: ``frame_slip`` blocks 0 to 3,
``frame_before`` 0 to 8, ``frame_wander`` 3, ``frame_inside`` all but 35
and 36, and ``frame_pullin`` 0 (pass 4 also 11). With ``frame_before``
not listed, ``offset_p64`` failed::

  MISS frame_slip pass 4: 4 blocks break the framing rule as listed, the first at output 0
  BENCH FAIL 3755938.700 ns cycle 443440: frame_before pass 2: 9 blocks break the framing rule, the first at output 0

No mend was found that keeps the rule: the line does not carry pass 1's
slips, keeping pass 1's phase at every 64th update would take 1,365
flops, and even pass 1's own sampling points break the rule where it
acquires near half a sample. The faults stay open (``signoff/pending``,
review N8, N9 and N17).
