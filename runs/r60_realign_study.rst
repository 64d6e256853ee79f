.. ===========================================================================
.. r60_realign_study.rst : later passes realigned to pass 1's bits, a study
.. ===========================================================================

=====================================================================
r60 Later passes realigned to pass 1's bits, a study in the model
=====================================================================

Run r57 showed that no start line carries a slip of pass 1, and that
later passes at pass 1's own sampling points break the rule where pass 1
holds. This run measures in the reference model a mend of another kind,
which the RTL does not have: each later pass, as it comes out of the
detector, is realigned block by block to pass 1's bits, so that its
output k takes the later pass's bit k - 1, k or k + 1, whichever agrees
with pass 1's bit k. It asks how much of the rule's breaking such a
realignment would remove before any RTL is written for it.

Method
------

``scripts/framing_realign.py``, added with this record, runs the random sweeps of
``scripts/framing_sweep.py``, with the same seeds, windows and rule
check, on the model of release 1.9 (``build/eco/src/model``, sources of
commit a8aceb3), ten processes. For each retry it checks the rule on the
passes as the model gives them and again with every later pass
realigned. A block of 64 outputs takes the shift d of -1 or +1 where
m(d) + 2 < m(0) and 2 m(d) < m(0), m(d) being the outputs of the block at
which the shifted later pass differs from pass 1, and no shift otherwise;
at the window's ends the shifted pass holds its first or last bit. The
second condition keeps a block of few transitions from shifting, since a
one-bit shift of a run length limited pattern differs from it only at its
transitions: without it (``--ratio 0``), the 4-tap random short held-out
sweep broke the rule in one retry whose pass 1 holds (seed 30478) that
it kept as run. ``--sweep listed`` runs the bench's five listed misses.

The counts as run equal run r57's in every sweep.

Result
------

Retries that break the rule, written pass in brackets, as run and
realigned, of those whose pass 1 holds one framing and of those whose
pass 1 slips:

=================== ==== ================ ================ ============== ==============
Sweep               Taps Holds, as run    Holds, realigned Slips, as run  Slips, realig.
=================== ==== ================ ================ ============== ==============
random              4    0 (0) of 2,811   0 (0)            20 (20) of 109 5 (5)
random held-out     4    0 (0) of 1,947   0 (0)            11 (11) of 53  3 (3)
random short        4    1 (1) of 1,450   1 (1)            12 (12) of 50  2 (2)
short held-out      4    1 (1) of 2,897   1 (1)            21 (21) of 103 10 (10)
random tiny         4    4 (4) of 1,913   4 (4)            6 (6) of 87    3 (3)
tiny held-out       4    4 (4) of 1,935   4 (3)            6 (6) of 65    3 (3)
random mini         4    52 (45) of 1,919 52 (45)          0 (0) of 81    0 (0)
random micro        4    97 (87) of 1,978 97 (85)          none slip      none slip
random              2    0 (0) of 2,825   0 (0)            12 (12) of 95  2 (2)
random held-out     2    0 (0) of 1,948   0 (0)            9 (9) of 52    2 (2)
random short        2    0 (0) of 1,461   0 (0)            5 (5) of 39    1 (1)
short held-out      2    0 (0) of 2,912   0 (0)            13 (13) of 88  3 (2)
random tiny         2    5 (5) of 1,928   5 (5)            3 (3) of 72    0 (0)
tiny held-out       2    6 (6) of 1,936   5 (4)            6 (6) of 64    2 (2)
random mini         2    40 (34) of 1,923 40 (34)          1 (1) of 77    1 (1)
random micro        2    74 (70) of 1,978 74 (69)          none slip      none slip
random              3    0 (0) of 2,817   0 (0)            14 (14) of 103 4 (4)
random held-out     3    0 (0) of 1,945   0 (0)            11 (11) of 55  4 (4)
random short        3    0 (0) of 1,459   0 (0)            5 (5) of 41    2 (2)
short held-out      3    1 (1) of 2,903   1 (1)            16 (16) of 97  6 (6)
random tiny         3    5 (5) of 1,925   4 (4)            3 (3) of 75    1 (1)
tiny held-out       3    5 (3) of 1,934   5 (3)            5 (5) of 66    2 (2)
random mini         3    48 (45) of 1,922 48 (45)          0 (0) of 78    0 (0)
random micro        3    88 (82) of 1,978 88 (81)          none slip      none slip
=================== ==== ================ ================ ============== ==============

No retry of any sweep broke the rule only once realigned.

Of the bench's listed misses, realigned at 4 taps, ``frame_slip`` and
``frame_before`` keep the rule in every block of every later pass.
``frame_pullin`` (block 0, and 11 in pass 4) and ``frame_wander``
(block 3) break it as before. ``frame_inside`` keeps it up to block 36
and breaks it in 20 of the blocks after: there the later passes lie two
bits from pass 1's framing after its slip, beyond a shift of one.

Reading
-------

- Over the sweeps of 256 bits and more, realignment keeps the rule in
  50 of the 76 retries whose pass 1 slips and that break it as run at 4
  taps, 38 of 48 at 2 taps and 35 of 54 at 3, and breaks it in none that
  kept it.
- It leaves the retries whose pass 1 holds nearly as they are: in
  windows under 256 bits it changes no count but the written pass's by
  one or two. Their bits are therefore not pass 1's shifted by a whole
  bit, and what breaks the rule there is the phase at which the later
  passes sample, the start line's error in short windows (datasheet
  5.7, design review N8), which a shift of whole bits cannot mend.
- The hardware form of this study needs the later pass's bits of a whole
  block, with their reliabilities, before the block's shift is known,
  and pass 1's bits at the same outputs. The output record holds no
  pass but the last; pass 1 would write its bits there and the last pass
  read each word before it overwrites it. A block of 66 nibbles kept in
  flops is 264 flops or more, over ten times the 24-flop term register
  that passed the room of release 1.2's frozen tree (design review N11);
  rewriting each shifted block in the output record instead would keep
  about a hundred flops, by estimate, but shares the record's one port among the last pass's
  writes, pass 1's reads, the rewrite and the drain. Neither form was
  written, and the counts above are the model's alone.
