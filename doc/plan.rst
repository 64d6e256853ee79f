.. ===========================================================================
.. plan.rst : Unzha-RRE datasheet and specification
.. ===========================================================================

=====================================
Unzha-RRE read retry engine datasheet
=====================================

1. Design
=========

Unzha-RRE replays four captured reads of a failed code row and delivers
detected bits with reliabilities to the product-code decoder of the archival
optical drive controller. The front end captures the target track, the inner
and outer neighbor tracks and the adjacent layer into four sample records. A
retry then replays the records through a crosstalk canceller, timing recovery,
an adaptive equalizer and a PRML detector, up to four times over one window,
and writes the bits of the last pass into an output record that the decoder
drains over a valid/ready stream.

The block is one flat IHP SG13G2 macro, ``rre``, clocked by ``core_clk`` at
8.47 ns (118 MHz) at the slow corner (1.08 V, 125 C). The register ring runs
on ``ring_clk`` at 50 ns and is asynchronous to ``core_clk``. Five single-port
SRAMs hold the samples and the results. The ports and registers are specified
in the interface specification (doc/interface.rst). This document is the
specification of everything behind them, and the reference model in
``model/`` implements it bit for bit.

This datasheet describes release 1.2. Release 1.2 is an engineering change
on the layout of release 1.1, and the two differ only in how a later pass
of a retry starts its timing loop (section 5.7). The RTL, model and
testbench of release 1.1 are kept unchanged, and ``eco/`` holds the change
as patches against them. Release 1.3 adds a 133 MHz grade of release 1.2,
with the same function, outline and pin map at 7.5 ns (section 14).
Release 1.4 is a low-power build of release 1.2 at 8.47 ns (section 15).
Release 1.5 lays that build out again with spare cells (section 16) and
adds the STATUS flag ERASED to it in metal alone (section 17).

2. Units and pipeline
=====================

2.1 Units
---------

The data flow runs from the west edge to the east edge. Each unit below is
one module in its own file.

=================== ==========================================================
Module              Function
=================== ==========================================================
``rre``             top level
``rre_capture``     sample pair packing, record write addresses, read state
``rre_record``      wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist (four copies)
``rre_replay``      window reads, record output registers, unpack, slots
``rre_canceller``   crosstalk canceller, ``CANCEL_TAPS`` taps per neighbor
``rre_timing``      interpolator, timing error detector, PI loop, phase
``rre_equalizer``   7-tap equalizer
``rre_detector``    target levels, 6-state Viterbi detector, reliability
``rre_output``      bit packing, output record writes, drain stream
``rre_result``      wrapper of RM_IHPSG13_1P_512x32_c2_bm_bist
``rre_control``     retry and pass sequencing, window snapshot
``rre_ring``        register ring segment on ``ring_clk``
``rre_regs``        configuration and status registers
``rre_round``       round half up with a compound adder, then saturate
``rre_clock_gate``  wrapper of sg13g2_slgcp_1
``rre_sync``        two-flop synchronizer
``rre_reset_sync``  reset synchronizer with scan bypass
=================== ==========================================================

The coefficient accumulators sit in the unit whose taps they drive
(canceller, equalizer and detector), and all three take the same registered
error sign.

2.2 Slots
---------

A replay pass issues one slot per cycle from its first to its last slot,
with no idle cycle between them. A slot is one of four kinds.

========= ================ ================ =================================
Kind      Takes a sample   Makes an output  Use
========= ================ ================ =================================
sample    yes              yes              normal operation
skip      yes              no               phase wrapped up (section 5.5)
stall     no               yes              phase wrapped down (section 5.5)
idle      no               no               outside a pass
========= ================ ================ =================================

A slot that takes a sample carries the next sample of each of the four
records, its past-end flag (section 9.3) and the phase register's value in
the slot's cycle. The stall is made only here, at the replay unpack, as a
slot that carries no sample. Nothing that has left the record output
registers ever waits.

2.3 Stage table
---------------

Cycle 0 is the cycle in which the slot's samples are selected out of the
record output registers into the slot register R0. Stage k runs in cycle k of
the slot and loads register Rk at the end of that cycle. The table is exact:
the reference model uses the same registers.

===== ==================================================================
Cycle Stage
===== ==================================================================
0     lane select from the record output registers into R0 (slot)
1     canceller products, exact (R1)
2     canceller sum, round, saturate, output r (R2)
3     interpolator coefficient look-up and products (R3)
4     interpolator sum, round, saturate, output z (R4)
5     equalizer products (R5), timing error detector (R5)
6     equalizer sum, round, saturate, output y (R6), phase loop update
7     error candidates y minus each level, branch metrics (R7)
8     ACS, tentative decision from the best state, error sign (R8)
9     every coefficient accumulator adds or subtracts its step
===== ==================================================================

Coefficients are read in the cycle of the stage that uses them: the
canceller's in cycle 1, the equalizer's in cycle 5 and the detector's t0 in
cycle 7, each as the accumulator register holds it during that cycle. An
accumulator loads at the end of cycle 9 of the slot whose error it takes, so
the update of slot s is first used by the canceller products of slot s+9, the
equalizer products of slot s+5 and the levels of slot s+3.

2.4 Adaptation latency
----------------------

The adaptation latency of a sample is counted from cycle 0 of its slot to the
cycle in which an accumulator takes the first update whose error the sample
entered. A sample enters the error of the first output whose interpolator
window holds it. For a sample slot that is cycle 9. For a sample that arrives
on a skip slot, the first output that holds it is made one cycle later, by
the next slot, so its latency is 10. A stall repeats the window and does not
delay any sample. The limit is 10 cycles and the design meets it with no
spare cycle on the skip path.

A sample counts as held by the window even at a phase that gives it a
coefficient of 0. At q = 0 (section 5.2) the two newest window entries have
no weight and at q = 32 the newest, so such a sample changes no accumulator
until one or two outputs later, although its slot's update lands in cycle 9. The latency is
a property of the pipeline and is measured that way (section 13).

Cycle 9 closes in one cycle because each accumulator forms its value plus
and minus its step in the same cycle, and the error sign registered in R8
selects between them. The sign drives only that last select, which leaves
about 2.5 ns for its buffer tree, so the R8 sign register is not copied.

3. Arithmetic
=============

3.1 Rounding and saturation
---------------------------

Products are exact. Every tap sum is rounded half up to its output width and
then saturated. For a sum S with F fraction bits the result is
floor((S + 2^(F-1)) / 2^F), saturated to the signed range of the output
width. In the RTL the final carry-propagate add of each sum is a compound
adder that forms the kept part's sum and sum plus one, and the carry out of
the discarded bits (with the half added) selects between them
("Architectural Design for Hardware Implementations of Parallelized
Floating-point Rounding Algorithm", sections II and III). ``rre_round``
implements this for every tap sum.

Arithmetic shifts right (>>>) round toward minus infinity. ``sat_n(v)``
clamps v to the signed n-bit range.

3.2 Widths
----------

The table below gives every datapath width. All values are two's complement.

================================ ======= ===========================================
Quantity                         Bits    Scale and range
================================ ======= ===========================================
sample x                         8       record sample
canceller coefficient c          8       value/128, acc[17:10]
canceller output r               8       sample units
interpolator coefficient H       9       value/128, from a table
interpolator output z            10      two per sample unit
equalizer coefficient w          12      value/1024, acc[17:6]
equalizer output y               10      same units as z
target coefficient t0, t1        10      same units as y, t0 = acc[17:8]
level L, error candidate E       13      y minus a level
branch metric B                  10      min(abs(E), 1023)
path metric PM                   14      modulo 2^14
coefficient accumulator          18      saturating
phase register PH                16      1/16384 sample, holds -2048 to 18432
integral I                       14      saturating at -8192 and 8191
timing error e_t                 12
integral sum before saturation   19      I + ((e_t <<< 6) >>> ki), exact at ki 0
net wraps NW                     7       -32 to 32 by update 4,095 (section 5.7)
excess phase XP                  21      16384 NW + PH
first half's sum A               32      up to 1,541 values of XP
second half less first D         33      up to 1,541 values of XP each
reciprocals R, R2                16      2^(15 + p) / H and R^2 / 2^15, unsigned
multiplier term and product      24, 41  term by a 16-bit factor
mean, slope, line before KL      24      mean in XP units, slope in 1/256 a step
kept line KL                     17      -18432 to 34816
kept integral KS                 14      as I
================================ ======= ===========================================

4. Crosstalk canceller
======================

4.1 Cancellation
----------------

``CANCEL_TAPS`` (T, 2 to 4) taps act on each neighbor read j (inner, outer,
layer). The slot that takes target sample n carries neighbor sample n+1 of
each neighbor read, so the neighbor reads run one sample ahead of the target
and tap 1 is the cursor. Tap i (0 to T-1) multiplies x_j[n+1-i]:

   S = 128 * x_t[n] - sum over j, i of c_{j,i} * x_j[n+1-i]

   r[n] = sat_8(floor((S + 64) / 128))

The target sample is used in the slot that brings it, so it enters r[n]
without waiting for a later sample. Cycle 1 forms the 3T products exactly
into R1 together with x_t[n]. Cycle 2 sums and rounds. The neighbor delay
lines shift at the end of cycle 1 of every slot that takes a sample, and
hold on other slots. On a stall or idle slot R1 and R2 keep their data. A
neighbor sample above index 4,095 is 0.

``CANCEL_TAPS`` is 4. The first synthesis gave 19,818, 22,089 and 24,428
cells at 2, 3 and 4 taps, all below the planned 31,000, so the count nearest
the plan was taken (run record r01). Every tap cancels crosstalk over one
more sample.

A neighbor whose enable bit is 0 in the configuration has its delay line
clock gated, contributes no products and takes no updates, so its
coefficients stay at their initial value of 0.

4.2 Update pairing
------------------

The sign-error update of c_{j,i} pairs the error with the neighbor sample
that lies at the cursor of the output that made the error. The interpolator
places its output about 1.5 samples behind its newest input and the
equalizer's main tap is 3 outputs behind its newest, so the cursor lags the
newest sample of an error's span by 5 samples beyond the canceller's own
cursor. The update vector of canceller output r[n] is therefore the neighbor
sample five places behind each tap's own sample:

   U_{j,i}[n] = x_j[n-i-4]

taken from the neighbor delay line (T + 5 samples deep) and carried with
r[n]. This lag sits in the update path only and adds no
pipeline stage.

5. Timing recovery
==================

5.1 Interpolator
----------------

The interpolator window W[0..3] holds the four newest canceller outputs,
r[m-3] to r[m], at positions -1, 0, 1 and 2. In cycle 3 a slot that takes a
sample first shifts r[m] into the window (W' = W[1..3], r), and other slots
use the window as it stands (W' = W). The products in cycle 3 are
H_k(q) * W'[k] for k = 0 to 3, and W takes W' at the end of the cycle. In
cycle 4:

   z = sat_10(floor((sum_k H_k(q) * W'[k] + 32) / 64))

The output z is valid for sample and stall slots. A skip slot shifts the
window and makes no output. The window also holds the past-end flag and the
canceller update vector of its newest entry, and a valid z carries both.

5.2 Interpolator coefficients
-----------------------------

The phase index is q = (PH + 256) >>> 9, the phase rounded half up to 1/32
of a sample, which lies in -4 to 36 for every phase that a slot can carry.
H_k(q) is the cubic Lagrange coefficient for the position mu = q/32 between
positions 0 and 1, multiplied by 128 and rounded half up:

   H_0 = -mu(mu-1)(mu-2)/6      H_1 = (mu+1)(mu-1)(mu-2)/2
   H_2 = -(mu+1)mu(mu-2)/2      H_3 = (mu+1)mu(mu-1)/6

Each fits in 9 bits (at q = -4 the set is 6, 134, -15, 3). A phase outside
the table, which only a PHASE_INIT outside its range can give, selects
coefficients of 0. The table
has 41 rows and is printed by ``model/rre_model.py --table``.

5.3 Timing error detector
-------------------------

With a(v) = +1 for v >= 0 and -1 otherwise, each valid z after the first of a
pass gives in cycle 5

   e_t = a(z) * z_prev - a(z_prev) * z

where z_prev is the previous valid z of the pass. The register z_prev and its
valid bit are cleared at the start of a pass.

5.4 Phase loop
--------------

The loop updates in cycle 6 of every slot whose e_t is valid. With the shifts
kp and ki from the configuration:

   I'    = sat(I + ((e_t <<< 6) >>> ki), -8192, 8191)
   step  = sat((e_t >>> kp) + (I' >>> 6), -128, 128)
   P     = PH + step

A shift of 15 disables its term (no integral change, or no proportional
part). The whole step, integral and proportional parts together, saturates at
1/128 of a sample.

5.5 Wrap, skip and stall
------------------------

The phase wraps with hysteresis in the same cycle:

* P > 18432 (above 1 + 1/8): PH = P - 16384 and a skip is pending.
* P < -2048 (below -1/8): PH = P + 16384 and a stall is pending.
* otherwise PH = P.

A pending slip is applied to the next slot that the unpack issues in the
pass: a pending stall makes it a stall slot, a pending skip makes it a skip
slot. A slip still pending when the pass has issued its last
output-producing slot is dropped. The step limit keeps two slips from being
pending together. A stall slot carries the wrapped phase, so the interpolator repeats its
window one sample later. Because PH and the pending flags load at the end of
cycle 6, slot s's loop update first affects slot s+7. The step limit of
1/128 and the 1/4 of hysteresis leave at least 33 loop updates between two
slips, and at least 128 between two slips the same way. A phase that
drifts one way therefore slips at most 33 times in a pass of 4,096 outputs,
and a later pass once more at its start (section 5.7). A phase that swings
across both thresholds can slip
every 33 updates, which gives at most 63 skips and 62 stalls in a pass
(section 9.2).

At the start of pass 1 PH takes PHASE_INIT, the pending flags clear and I
is 0. A later pass starts on the line that pass 1 kept, and its I takes KS
and holds it (section 5.7).

5.6 Lock range
--------------

The loop counts as locked at a frequency offset when, from a retry start with
the integral at 0, the bit error rate of the first pass over outputs 1,024 to
4,031 is at most twice the zero-offset figure, at each of eight starting
phases 1/8 of a sample apart. The last 64 outputs are left out because a
positive offset runs them past the record. ``model/lock_range.py`` measures
the range for any TIMING value with the rules below, and run record r10
gives the figures of this section.

* The channel is the nominal one of case ``workload`` (noise 4.0, crosstalk
  0.06, 0.05 and 0.04) with seeds 101 to 104, the window is 0 to 4,095 with
  one pass, and PHASE_INIT is 0. The starting phase is the channel's signal
  phase, 0 to 7/8 of a sample.
* The outputs are compared with the channel's bits at the single alignment,
  within 64 bits of the channel's own time of output 1,024, that gives the
  fewest errors. Erased bits count with their detected value.
* For each starting phase the errors of the four seeds are pooled. The
  zero-offset figure is the setting's own rate over outputs 0 to 4,031 at
  zero offset, pooled over every seed and phase.
* The offsets are 1/N of a sample per output of both signs, with N of 1000,
  500, 333, 300, 286, 273, 261, 250, 200, 167 and 143. The range is the
  largest offset up to which every offset of both signs locks.

This figure differs from the 0.05% of the interface definition, which is
the whole-pass rate of case ``workload`` alone.

The reset TIMING of 0x0021 (kp 1, ki 2) locks from -1/286 to +1/286 of a
sample per output (about 0.35%). This is the widest range of both signs
among kp 0 to 8 with ki 0 to 5, and kp 0 with ki 6, 7 and 9, and the lowest
zero-offset error rate (0.073%) breaks the tie with kp 0, ki 2. Outside the
range the loop may still lock from most starting phases, but at +1/273
three phases of the eight fail the criterion and at 1/200 both signs fail. The former reset value
0x0090 did not lock at +1/1000.

The following table gives the bench cases at the edges of the range, each a
retry of two passes at the reset setting.

=========== ========== ====== ====== ============ ===============================
Case        Offset     Skips  Stalls Slots a pass Bit errors after output 1,024
=========== ========== ====== ====== ============ ===============================
lock_p286   +1/286     14     1      4,125        0 in each pass
lock_m286   -1/286     0      15     4,111        0 in each pass
=========== ========== ====== ====== ============ ===============================

Over the 32 starts of the range measurement the most slips at +1/286 are 16,
in a pass of 4,126 slots. The run ``offset_p64`` of the bench, which holds
``lock_p286``, measures 4,141 cycles for its longest pass.

A locked case comes nowhere near the bound of 63 skips of section 5.5.

In release 1.1 every pass restarted the phase at PHASE_INIT with the
integral carried over. Where the signal phase lay near half a sample from
PHASE_INIT, a later pass could lock one sample away from the first one, and
the written pass could be framed one bit earlier or later than pass 1. In
the reference model of release 1.1, 13 of 72 four-pass retries at -1/286, 0
and +1/286 (eight starting phases, seeds 101 to 103) changed their framing
between passes. Section 5.7 reduces this to the few retries that its sweeps
count.

5.7 Timing kept from pass 1
---------------------------

Pass 1 of a retry keeps the straight line through the means of its phase
over the two halves of its last three quarters, at a slope held within the
lock range, and every later pass starts on that line. A later pass therefore needs no acquisition of its
own, and it is framed as pass 1 wherever that line lies within half a
sample of the phase at which pass 1 locked.

Loop updates are counted from 1 in each pass, so update u is the one made
by valid z number u (from 0). A pass makes seq_window_len + 15 valid z and
so n = seq_window_len + 14 updates. The net wraps NW(u) count the wraps up
to and including update u, +1 for each wrap that makes a skip pending and
-1 for each that makes a stall pending, whether or not the slip is later
applied. The excess phase after update u is

   XP(u) = 16384 * NW(u) + PH(u)

where PH(u) is the phase register after update u. XP does not change at a
wrap, so a slip pending or applied near the halves does not disturb it.

Pass 1 sums XP over the two halves of its last 2H updates, H = floor(3n /
8): A over updates n - 2H + 1 to n - H, and D, the sum over updates
n - H + 1 to n less A. With p = floor(log2 H), R = floor(2^(15 + p) / H)
and R2 = floor(R * R / 2^15):

   mean  = w24(floor(w24(floor(A / 2^p)) * R / 2^15))
   slope = sat(w24(floor(w24(floor(D * 2^8 / 2^(2p))) * R2 / 2^15)), -14666, 14666)
   KL    = sat(mean - floor(slope * (2n - 3H + 1) / 2^9), -18432, 34816)
   KS    = floor(slope / 4) + 32, or 0 when ki is 15

where w24 keeps the low 24 bits as a two's complement value. The mean is
that of XP over the first half, and the slope the rise between the two
means per update in 1/256 of a phase unit, so KL is the line through both
means extended back to the start of the pass (u = 0), and KS its slope in
integral units, rounded so that the step KS >>> 6 is the slope per update
rounded half up. The slope is held within 14,666, the lock range's slope
of 1/286 of a sample an output (section 5.6) in 1/256 of a phase unit an
update, rounded up: no channel in the range rises faster, and a steeper
rise between the halves is pass 1 still pulling in over them. KS
therefore lies within -3,635 to 3,698. R lies above 2^14 and R2 above
2^13, so the mean is exact to within 2 phase units and 1 part in 16,000,
and the slope to about 1 part in 4,000. Since a step is at most 128, D
lies within 128 H^2 and the mean within 2^20 of 0, and no w24 changes a
value. Every retry keeps its line; the shortest window of 1 bit makes 15
updates and has H = 5.

The timing unit holds A, D, the line's distance 2n - 3H + 1, R and R2,
and one multiplier of a 24-bit term by a 16-bit factor. R is worked out by
restoring division, a bit a cycle for 16 cycles from the retry's start,
and R2 in the cycle after. The term of the mean, A shifted, loads into the
mean's register the cycle after the first half's last update is summed,
and the mean replaces it in the next. The slope's term loads the cycle
after the last update is summed, the slope replaces it in the next cycle
and is held within its limits in the one after, the line replaces the
mean in the next, and KL, saturated, and KS load in the cycle after that,
one cycle before the next pass starts. Every later pass of the retry
starts as follows:

* PH takes KL - 16384 with a skip pending if KL > 18432, KL + 16384 with a
  stall pending if KL < -2048, and KL otherwise. The pending slip is
  applied to the first slot of the pass.
* I takes KS and holds it through the pass, as at an integral shift of 15.
  The proportional term and every wrap and slip rule work as in pass 1.

A stall in the first slot makes an output from the emptied window, and a
skip there takes the window's first sample without an output, so the pass
starts on the line in either case. The start slip may come within 33
updates of the pass's first wrap, and it is the only exception to the
spacing of section 5.5. A phase that keeps drifting one way wraps at most
once every 128 updates (section 5.5), so NW lies within -32 to 32 by
update 4,095, XP fits in 21 bits, A in 32 and D in 33.

The halves leave out pass 1's first quarter, where it acquires, and give
every retry a line, however short its window. A later pass follows the
line that pass 1 followed over the halves, so it keeps the framing that
pass 1 holds there unless noise makes it slip a cycle, and it starts at
the phase at which pass 1 locked, back by the slope over the pass.

The framing rule of interface section 4 asks that, in every block of 64
outputs in which pass 1 holds one framing (as in the blocks on either
side), the written pass take pass 1's framing, and after a slip of pass 1
past the block in which its halves start, it may instead keep pass 1's
framing there, the line's. This rule meets it in every retry whose pass 1
holds one framing in the random and random held-out sweeps at 2, 3 and 4
taps, but not in three kinds of retry (run r57, table below):

* Pass 1 slips a cycle while it acquires, before its halves start. The
  line carries pass 1's framing after the slip, and the later passes hold
  it from the start, a channel bit away from pass 1 over the blocks before
  the slip (``frame_slip``, ``frame_before``). This is the most common
  kind in windows of 497 bits or more.
* Pass 1 slips a cycle inside its halves. Their means straddle the slip,
  the slope carries the slipped sample spread over H updates, and the
  later passes may settle on a third framing (``frame_inside``, seed 165
  at +1/333).
* Short windows whose pass 1 holds one framing. Where pass 1 locks late in
  the pass or wanders about its line by a third of a sample or more, the
  line through its halves misses the phase at the start of the pass by
  more than half a sample, and the later passes are framed otherwise over
  the first blocks, or drift a bit off in a block (``frame_wander``). In a
  window of under 500 bits the halves hold too few locked updates to give
  the slope to better than a few phase units per update, and at the start
  of such a pass pass 1 itself often lies near half a sample from the
  phase at which it locks, so that its own first blocks are framed by a
  few errors either way. Holding the slope within the lock range bounds
  the worst of those slopes, not the rest.

No line can follow a slip of pass 1 that it does not know of, and in
short windows neither the channel's own line nor pass 1's own sampling
points meet the rule. With the channel's own line in place of pass 1's
(its offset and phase, set on pass 1's framing by pass 1's mean phase
error over its last quarter, ``scripts/framing_oracle.py``), the later
passes break the rule in as many retries whose pass 1 slips, and, where
pass 1 holds, in 1 of 1,913 random tiny retries, 5 of 1,919 random mini
ones and 54 of 1,978 of 32 to 127 bits at 4 taps. With every later pass
at pass 1's own slot kinds and phases (``scripts/framing_replay.py``),
only 3 of the 109 random retries whose pass 1 slips break it at 4 taps,
but 56 of the 2,811 whose pass 1 holds do, and 36 of 1,913 random tiny
ones: where pass 1 acquires near half a sample, the coefficients that the
later passes reuse frame such a block otherwise at the same sampling
points (run r57).

The table compares the rules of releases 1.2, 1.7 and 1.8 with this one in
the reference model on four-pass retries at the reset settings
(``scripts/framing_sweep.py``, run records r22, r49, r51 and r55). The
sweeps design, held-out and short are those of run record r22, which frame
a full window's pass over outputs 1,024 to 4,031 and a short window's over
its second half, and count every retry in which a later pass is framed
otherwise than pass 1. The random sweeps draw an offset within the lock
range, one of sixteen phases and a window at a random place for each seed,
of 753 to 4,096 bits (random, seeds 8000 to 10919; random held-out, 40000
to 41999), 497 to 1,100 bits (random short, 20000 to 21499; random short
held-out, 30000 to 32999), 256 to 496 bits (random tiny, 50000 to 51999;
random tiny held-out, 60000 to 61999) or 128 to 255 bits (random mini,
70000 to 71999). They frame every block of 128 outputs (the last one of 32
or more) and count the retries whose pass 1 holds one offset over the
window and whose later passes take another offset than pass 1 in a block,
a slip inside a pass included; the figure in brackets counts those in which
the written pass does. At 3 taps, run for this rule alone, they count 0 (0)
in the random, random held-out and both short sweeps, 8 (8) and 3 (2) in
the tiny ones and 46 (41) in random mini.

================================= ======= =========== =========== =========== =========
Sweep                             Retries Release 1.2 Release 1.7 Release 1.8 This rule
================================= ======= =========== =========== =========== =========
design, 4 taps                    72      0           0           0           0
held-out, 4 taps                  160     1           1           1           1
short (300 to 1,000 bits), 4 taps 192     2           2           2           0
random, 4 taps                    2,885   7 (6)       0 (0)       0 (0)       0 (0)
random short, 4 taps              1,483   5 (5)       2 (2)       0 (0)       1 (1)
random held-out, 4 taps           1,982   9 (8)       1 (1)       1 (1)       0 (0)
random short held-out, 4 taps     2,964   7 (5)       5 (4)       3 (2)       0 (0)
random tiny, 4 taps               1,976   94 (76)     94 (76)     94 (76)     3 (3)
random tiny held-out, 4 taps      1,985   84 (63)     84 (63)     84 (63)     6 (5)
random mini, 4 taps               1,991   102 (83)    102 (83)    102 (83)    47 (43)
design, 2 taps                    72      1           1           1           1
held-out, 2 taps                  160     2           0           0           0
short (300 to 1,000 bits), 2 taps 192     4           4           4           0
random, 2 taps                    2,894   9 (8)       0 (0)       0 (0)       0 (0)
random short, 2 taps              1,491   4 (4)       2 (2)       0 (0)       0 (0)
random held-out, 2 taps           1,989   3 (3)       0 (0)       0 (0)       0 (0)
random short held-out, 2 taps     2,973   3 (3)       1 (1)       2 (2)       0 (0)
random tiny, 2 taps               1,986   81 (69)     81 (69)     81 (69)     3 (3)
random tiny held-out, 2 taps      1,987   68 (59)     68 (59)     68 (59)     6 (5)
random mini, 2 taps               1,986   68 (60)     68 (60)     68 (60)     44 (41)
================================= ======= =========== =========== =========== =========

The one retry of this rule that is framed otherwise in the short sweeps
is seed 20245 at 4 taps (random short, ``frame_pullin``), whose pass 1
wanders a third of a sample about its line late in the window; the later
passes start a sample away and are framed otherwise over block 0. Seed
31649 (random short held-out, ``frame_hover``), whose pass 1 lies half a
sample from its lock over most of the window, rises between the halves
faster than the lock range allows and is framed as pass 1 with the slope
held. Release 1.8's held-out misses 30046 (``frame_unfit``), 32129 and
41675, and the 256 to 496-bit retry of seed 50001 (``frame_tiny``), are
framed as pass 1 by this rule.

The next table counts the framing rule of interface section 4 on the
same model and seeds (``scripts/framing_sweep.py``, run r57), with every
pass framed in blocks of 64 outputs, or over the whole window under 128.
For each sweep and canceller taps it gives the retries that break the
rule, the written pass in brackets, of those whose pass 1 holds one
framing and of those whose pass 1 slips. The sweep of 32 to 127 bits draws
seeds 80000 to 81999; 22 of its windows end so near the record's end that
fewer than 32 outputs are framed, and they are not counted.

============================= ============ ================ ============== ================ ============== ================ ==============
Sweep                         Bits         4 taps, holds    4 taps, slips  2 taps, holds    2 taps, slips  3 taps, holds    3 taps, slips
============================= ============ ================ ============== ================ ============== ================ ==============
random                        753 to 4,096 0 (0) of 2,811   20 (20) of 109 0 (0) of 2,825   12 (12) of 95  0 (0) of 2,817   14 (14) of 103
random held-out               753 to 4,096 0 (0) of 1,947   11 (11) of 53  0 (0) of 1,948   9 (9) of 52    0 (0) of 1,945   11 (11) of 55
random short                  497 to 1,100 1 (1) of 1,450   12 (12) of 50  0 (0) of 1,461   5 (5) of 39    0 (0) of 1,459   5 (5) of 41
random short held-out         497 to 1,100 1 (1) of 2,897   21 (21) of 103 0 (0) of 2,912   13 (13) of 88  1 (1) of 2,903   16 (16) of 97
random tiny                   256 to 496   4 (4) of 1,913   6 (6) of 87    5 (5) of 1,928   3 (3) of 72    5 (5) of 1,925   3 (3) of 75
random tiny held-out          256 to 496   4 (4) of 1,935   6 (6) of 65    6 (6) of 1,936   6 (6) of 64    5 (3) of 1,934   5 (5) of 66
random mini                   128 to 255   52 (45) of 1,919 0 (0) of 81    40 (34) of 1,923 1 (1) of 77    48 (45) of 1,922 0 (0) of 78
random micro                  32 to 127    97 (87) of 1,978 none slip      74 (70) of 1,978 none slip      88 (82) of 1,978 none slip
============================= ============ ================ ============== ================ ============== ================ ==============

6. Equalizer
============

The equalizer window Z[0..6] holds the seven newest valid z, Z[0] newest. In
cycle 5 a valid z shifts in first (Z' = z, Z[0..5]), the products are
w_i * Z'[i], and Z takes Z' at the end of the cycle. In cycle 6:

   y = sat_10(floor((sum_i w_i * Z'[i] + 512) / 1024))

The main tap is w_3. The window Z' is the update vector of y and is carried
with it to cycle 9, together with the canceller update vector of z.

7. Detector
===========

7.1 Trellis
-----------

Bits b are mapped to b' = -1 for 0 and +1 for 1. A state holds the three
newest bits (oldest first). The (1,7) code forbids the patterns 010 and 101,
which leaves six states and ten branches. The state numbers below fix every
tie rule.

======= ====== ===================================
State   Bits   Predecessors (first wins a tie)
======= ====== ===================================
0       000    000 (0000), 100 (1000)
1       001    000 (0001), 100 (1001)
2       011    001 (0011)
3       100    110 (1100)
4       110    011 (0110), 111 (1110)
5       111    011 (0111), 111 (1111)
======= ====== ===================================

7.2 Levels and branch metrics
-----------------------------

The target is symmetric (t0 t1 t1 t0). A branch with pattern abcd expects
L = t0*(a'+d') + t1*(b'+c'). The ten branches use seven levels.

===== ================= ==========================
Level Value             Patterns
===== ================= ==========================
L0    -2t0 - 2t1        0000
L1    -2t1              0001, 1000
L2    -2t0 + 2t1        0110
L3    0                 0011, 1100
L4    2t0 - 2t1         1001
L5    2t1               0111, 1110
L6    2t0 + 2t1         1111
===== ================= ==========================

In cycle 7 every valid y gives E_j = y - L_j and B_j = min(abs(E_j), 1023) for
the seven levels, using t0 as it stands in that cycle. Cycle 7 also decides,
for each state, its better outgoing branch by B (a tie takes bit 0); states
001 and 110 have one outgoing branch.

t1 is a configuration constant (TARGET register) and never adapts. Only t0
adapts. With both target taps free, sign-error LMS on the equalizer and the
target shrinks both toward zero; the fixed t1 sets the gain.

7.3 ACS and tentative decision
------------------------------

Path metrics are 14-bit and wrap. A metric a is below b when (a - b) modulo
2^14 is 2^13 or more. In cycle 8:

* PM'(s) = PM(p) + B(p to s) modulo 2^14 for the better predecessor p, with
  the first listed predecessor on a tie. Each survivor register takes its
  predecessor's, shifted one place, with the state's newest bit in bit 0.
* The best state s* is the lowest-numbered state of lowest PM as it stood
  before this update. The tentative branch is s*'s better outgoing branch from
  cycle 7, and the error sign is the sign of that branch's E_j (1 for E < 0).
  The gradient g = a' + d' of that branch (-2, 0 or 2) is registered with it.

The lowest metric is found in state order, and a later state is taken only
when its metric is below the best so far. Path metrics and survivors clear
to 0 at the start of every pass.

7.4 Bit release, reliability and erasure
----------------------------------------

Survivors are 16 bits deep. Step k is the k-th valid y of a pass (from 0).
After step k's ACS, the best state of the updated metrics (same rule) gives
the bit of step k - 15 from bit 15 of its survivor. Bit n of the pass is
released in cycle 11 of the slot of step n + 15, so a pass needs window
length + 15 steps.

The reliability of bit n uses its own step's metrics. With M1 and M0 the
lowest PM' after step n among states whose newest bit is 1 and 0,
D = min(abs(M1 - M0), 4095), the difference taken as a signed 14-bit value.
The bit is an erasure, with code 0, when D < ERASE_THRESHOLD or when step n's
y is past the end (section 9.3). Otherwise its code is
min(7, max(1, D >> REL_SHIFT)). An erased bit keeps its detected value.

8. Adaptation
=============

Every valid R8 updates every accumulator in cycle 9, including the first
outputs of a pass while the windows fill and the steps past the end, with s = +1 when the
error sign is 0 (E >= 0) and -1 otherwise. Accumulators saturate to 18 bits.
A step shift of 15 freezes its group.

================= ====================================================== =========================
Group             Update                                                 Initial value at a retry
================= ====================================================== =========================
canceller c_{j,i} acc + s * ((U_{j,i} <<< 10) >>> sh_c)                  0
equalizer w_i     acc - s * ((Z'_i <<< 6) >>> sh_e)                      w_3 = EQ_MAIN, others 0
target t0         acc + s * ((g <<< 8) >>> sh_t)                         TARGET_INIT
================= ====================================================== =========================

The coefficients carry from pass to pass within a retry. Each accumulate
closes in one cycle (section 2.4).

9. Replay and passes
====================

9.1 Windows
-----------

A retry covers the window from sample seq_window_first for seq_window_len
detected bits, in seq_passes + 1 passes. Every pass starts with the window's
first sample, sets the canceller delay lines, the
interpolator window (with its past-end flags and update vectors) and the
equalizer window to 0, clears the path metrics and survivors, and loads PH
and the slip flags as section 5.7 gives, and I as section 5.5 gives.
Coefficients carry over. Because the delay lines start at
0 and the neighbor reads run one sample ahead, the neighbor sample at the
window's first index is never read. Every canceller tap and update-vector
entry whose neighbor index is at or below seq_window_first is 0, in every
pass, so the first output of a pass is cancelled by tap 0 alone.

9.2 Pass length
---------------

A pass issues output-producing slots (sample and stall) until it has issued
seq_window_len + 15 of them, plus the skip slots that the loop asks for in
between. It then waits until its last slot has left cycle 9 before the next
pass starts, so no update of one pass overlaps the next. A pass ends after
exactly seq_window_len detected bits, whatever the slips. Only the last pass
writes the output record, so it never holds more than 4,096 bits.

The longest pass is 4,096 + 15 + 63 skip slots (section 5.5), and one more
where a later pass starts with a skip pending (section 5.7), 4,175 slots,
plus the fill of the record output registers, the pipeline drain and the
output write. The bench measures at most 17 cycles beyond the slots of a
pass, so the longest pass is about 4,192 cycles against the limit of 4,200.
A locked loop slips at most 16 times in a pass (section 5.6). The longest
pass of the bench is 4,170 cycles, with 42 skips and 43 stalls (case
``slips_ki0``, TIMING 0x0001 on a clean channel whose timing swings by
0.15 of a sample with a period of 94 outputs). The bound of 63 skips needs
a phase that reverses at full step every 33 updates without lag, which the
loop does not follow, so no bench case reaches it.

9.3 Reads past the record
-------------------------

A pass takes seq_window_len + 15 samples, plus one for each skip slot and
less one for each stall slot, so the 15 slots that follow the window's last
bit take samples past the window. A window that ends within 15 samples of
the record's end (seq_window_first + seq_window_len above 4,081) therefore
reads past the record unless its pass stalls more often than it skips by
at least the difference. A slot for a sample index above
4,095 carries 0 in all four records and sets its past-end flag. The
neighbor samples that the slot of target sample 4,095 brings are 0 too, and
that slot's past-end flag stays clear. Every bit
whose step's y has that flag on its newest sample is an erasure. Record
reads stop after word 511, so no address wraps to word 0.

10. Memories
============

The five SRAMs are kit macros behind wrappers, with byte masks tied to ones,
BIST inputs to zero and A_DLY to one. In scan mode their MEN input is held
low.

=============================== =============================== ================ =========================
Instance                        Macro                           Size (um)        Use
=============================== =============================== ================ =========================
``u_rec_target`` to ``layer``   RM_IHPSG13_1P_512x64_c2_bm_bist 784.48 x 191.34  4,096 samples, 8 a word
``u_result``                    RM_IHPSG13_1P_512x32_c2_bm_bist 416.64 x 191.34  4,096 bits, 8 a word
=============================== =============================== ================ =========================

Sample 8w + l of a record sits in bits 8l+7 to 8l of word w. The records are
read in lockstep, one word every eight samples taken, into the record output
registers. The three neighbor records' output registers load one slot
before the target's, since the neighbor reads run one sample ahead. The next
word of all four records is read in the cycle in which the target output
register loads, so each neighbor register takes a word that has waited at
DOUT for at least seven sample slots. Each DOUT bit goes straight into its record output register, which
is clock gated by its load enable, so nothing else sits on the 6.4 to 6.7 ns
read path (the access time of the kit's slow SRAM view). The macro holds DOUT until its next read, so the next word is read
ahead and waits at DOUT across any stall.

11. Clocks, resets and modes
============================

11.1 Clocks and modes
---------------------

The clocks and modes below are fixed.

====== ========== ========== ==============================
Mode   core_clk   ring_clk   Case analysis
====== ========== ========== ==============================
func   8.47 ns    50 ns      scan_en 0, scan_mode 0
shift  50 ns      50 ns      scan_en 1, scan_mode 1
====== ========== ========== ==============================

The 133 MHz grade runs ``core_clk`` at 7.5 ns in ``func`` and keeps every
other figure of the table (section 14).

11.2 Resets
-----------

Each reset is asserted asynchronously and released through its own
two-flop synchronizer, so the logic leaves reset at the second rising edge of
its clock after the port rises. In scan mode the synchronizers are bypassed
by the ports.

================ ========================================= ================================================
Reset            Minimum length (both clocks running)      Clears
================ ========================================= ================================================
``core_rst_n``   4 ring_clk periods and 3 core_clk cycles  core domain, core half of the ring handshake
``ring_rst_n``   3 ring_clk periods                        ring segment, ring half of the handshake
================ ========================================= ================================================

The core reset's length covers the ring's view of it: the core's reset state
crosses into ``ring_clk`` through two flops, the ring sees it within three
ring periods and drops any outstanding request before the core leaves reset.

A reset of one domain alone returns that domain's half of every handshake to
idle, and the other domain drops the request or acknowledge that the reset
left behind. The command and read-data holding registers of the handshake have
no reset and change only when a new transfer starts, so a transfer that a
reset cuts either completes with its own command and data or has no effect.
The SRAM contents survive a reset, but the records' complete flags clear.

11.3 Scan
---------

Scan is full, with 8 chains. Chain 0 holds the ``ring_clk`` flops and chains
1 to 7 the ``core_clk`` flops. The flops are swapped to scan flops after the
floorplan and stitched by location after the first global placement. No chain
ends on the first stage of a synchronizer. In scan mode the reset
synchronizers are bypassed, the clock gates are opened by ``scan_en`` on their
SCE pins, and the SRAMs are disabled.

12. Floorplan and clocking
==========================

12.1 Outline
------------

The outline is sized from the netlist as it is first placed, with every flop
counted at the area of its scan flop, and holds the standard cells and the
five macros at 53% of the core area. The die has a width to height ratio of
3:2, and the core lies about 10 um inside it on every side. The table gives
the sizes of the placed netlist at ``CANCEL_TAPS`` = 4 (run r06), which are
fixed at RTL freeze.

========================================== ================
Quantity                                   Value
========================================== ================
standard-cell area, scan flops counted     416,672 um2
macro area                                 680,130 um2
core area at 53%                           2.069 mm2
core                                       1765.92 x 1171.80 um
die                                        1786.08 x 1194.48 um
band between the record rows               789.12 um high
south channel between the records          196.96 um wide
========================================== ================

12.2 RTL freeze
---------------

The RTL is frozen from this revision on, with the outline below fixed in
the flow settings (``FROZEN_CORE_SIZE``). It is the outline that 53%
starting utilization gives for the four-tap netlist with scan flops
counted (finding R8). A later RTL change needs a reason from a report, a
review or a failing test.

============ ================= =================
Outline      Width x height    Area
============ ================= =================
die          1786.08 x 1194.48 2.133 mm2
core         1765.92 x 1171.80 2.069 mm2
============ ================= =================

12.3 Macros and pins
--------------------

The records sit in the four corners, flush with the core edges, with their
pins facing the band: ``u_rec_target`` (north-west) and ``u_rec_inner``
(north-east) in R0, ``u_rec_outer`` (south-west) and ``u_rec_layer``
(south-east) in MX. ``u_result`` (R0) lies against the east edge just above
the stream pins, so its pins face down toward them. Every macro has a 20 um
halo, and the rows stop 22 um from each macro so that the last rail still
gets its via stack. The capture pins are on Metal3 at the middle of the west
edge and the stream pins at the middle of the east edge. The 57 south pins
are on Metal2 at a 2.4 um pitch in the south channel, which is 157 um wide
between the halos, with ``core_clk`` at its centre.

12.4 Power grid and layers
--------------------------

Signals route on Metal2 to Metal5 and reach Metal1 only at cell pins. The
grid has Metal1 rails and vertical TopMetal1 straps at a 50.4 um pitch,
which are the block's supply pins. Metal5 straps run only over the SRAMs,
across their Metal4 supply pins, because in the cell rows they would cut the
via stacks from Metal1 to TopMetal1. TopMetal2 is not used.

12.5 Scan
---------

The 3,332 flops form 8 chains stitched by location: chain 0 holds the 74
``ring_clk`` flops and chains 1 to 7 hold 465 or 466 ``core_clk`` flops each.
``scan_en`` is buffered as a tree.

12.6 Clocking
-------------

The ``core_clk`` tree starts in the south channel and is built from the
centre of the band. The SRAM clock pins get their own branch, about 0.6 ns
ahead of the registers' mean arrival at the slow corner, which helps the
read path and the hold requirement of the SRAM inputs. The ring domain has
its own small tree next to the south pins. After the tree the SDC is read
again with the tree built, so port budgets count from the propagated mean
arrival, and timing is repaired at the slow and fast corners. On the final
layout of release 1.2 (run r23) the ``core_clk`` registers see 1.40 to
1.57 ns of insertion at the slow corner (0.165 ns of skew), the SRAM pins
0.86 to 0.88 ns, 0.60 ns ahead of the registers' mean, and the ``ring_clk``
registers 0.64 to 0.68 ns (``scripts/clock_report.tcl``, late arrivals with
the 5% derate). The ECO of release 1.2 keeps the tree and hangs its 91 new
registers on existing leaves, which raised the largest slew at a register
clock pin to 104 ps at the typical corner.

The record output registers are not placed in rows along the record pin
edges, as first planned. In release 1.1 (run r19) their read paths kept
1.32 ns of setup slack at the least, against 1.11 ns on the block's worst
path (a canceller coefficient update), so no placement guidance is used.
In release 1.2 the worst path, +0.46 ns, runs from the integral to the kept
sums (run r23).

12.7 Metal fill
---------------

The kit asks for 35 to 60% of each layer from Metal1 to Metal5 over the
die, 25 to 75% in every 800 um window, and 25 to 70% of TopMetal1. The
routing alone covers Metal2 to Metal5 with 6 to 19%, so a stage after the
ECO draws fill shapes on Metal1 to Metal5 and TopMetal1 in the free part of
the core and loads them into the database (``flow/metal_fill.tcl``). The
DEF, the GDS and the router's extraction then hold them. TopMetal2 gets no
fill, because it belongs to the top, which fills it over the whole chip. The
SRAMs draw Metal1 to Metal4 themselves, so fill on those layers stays off
their outlines. Metal1 fill also stays off every cell outline, because a
cell's abstract does not hold all of its Metal1.

The keep-out follows from the coupling that a fill edge adds to a wire. The
table gives the capacitance of a minimum-width wire (0.2 um) over the layer
below with one parallel shape at the given distance, in fF/um, from the
kit's nominal extraction rules. At 0.21 um the figure is the coupling to
the neighbour alone.

======== ============ ============ ============ ============ =============
Layer    at 0.21 um   at 0.42 um   at 0.84 um   at 2.10 um   alone (2.52)
======== ============ ============ ============ ============ =============
Metal2   0.117        0.0878       0.0654       0.0575       0.0588
Metal3   0.117        0.0860       0.0620       0.0500       0.0487
Metal4   0.118        0.0865       0.0632       0.0480       0.0471
Metal5   0.118        0.0860       0.0635       0.0482       0.0466
======== ============ ============ ============ ============ =============

Fill keeps 0.84 um, twice the kit's least fill spacing, from every other
shape of its layer. A fill edge there adds at most 0.017 fF/um to a wire,
under a seventh of the 0.117 fF/um that a signal on the next track at
minimum spacing couples, so the fill loads no wire more than one more
neighbour would. At the kit's 0.42 um it would add up to 0.039 fF/um. Clock
wires keep 2 um on their own layer, where a fill edge adds under
0.002 fF/um, and 1 um on the layers directly above and below, so that the
latency and skew of the trees stay as routed. TopMetal1 fill keeps the
kit's 3 um from the straps. The settings are in ``flow/metal_fill.json``.

The shapes are placed largest first, and each size fills what the larger
ones left. Metal1 to Metal4 take squares and bars of 5, 2 and 1 um, 0.6 um
apart. Metal5 is nearly empty, so it takes bars of 5 x 2 um and smaller
shapes 0.8 um apart, which keeps it well under 60%. TopMetal1 takes squares
and bars of 10 and 5 um, 3 um apart. No shape is wider than the kit allows
(5 um, and 10 um on TopMetal1).

The router's extraction reads the fill, while the extraction of sign-off
does not. On the layout of run r16 the fill adds 5.8% to the capacitance of
all nets, 2.5% to the clock nets and 2.3% to the median signal net. Timing
with the views' parasitics, which come from that extraction
(``make fill-timing``), held as the table shows.

================================ ============ ============
Check                            without fill with fill
================================ ============ ============
setup, slow corner, ``func``     +0.997 ns    +0.969 ns
hold, slow corner                +0.333 ns    +0.336 ns
hold, fast corner                +0.084 ns    +0.089 ns
================================ ============ ============

13. Verification
================

The testbench (``tb/rre_tb.sv``) drives the ports only and compares the
output words and coefficient readbacks with the reference model's cases in
``tests/cases``. Release 1.2's testbench and cases come from the patches in
``eco/``, and the table gives its runs. Every run that makes passes prints
``FIGURE framing_shifts`` with the number of later passes that break the
framing rule, outside the listed misses below.

============== ================================================================
Run            Covers
============== ================================================================
workload       four passes of a full window, throughput and power activity
offset_p64     offset of +1/64, beyond the loop's range (R3), ``lock_p286``,
               then retries framed block by block as below, in which pass 1
               follows twice the channel's slope early, bends too far early
               (seeds 10862 and 9764), bends over blocks 1 to 4 of a
               755-bit window (``frame_unkept``, seed 20216, N1), bends over
               the whole of a 567-bit window (``frame_unfit``, seed 30046,
               N7), and lies half a sample from its lock over most of a
               737-bit window (``frame_hover``, seed 31649, N14); and four
               listed misses (N16): pass 1 slips a cycle before its halves
               (``frame_slip``, seed 10571, and ``frame_before``, seed
               8631) and inside them (``frame_inside``, seed 165), and the
               later passes of a 476-bit window drift a bit off over block
               3 (``frame_wander``, seed 51914)
offset_m64     offset of -1/64 (R3), then four retries at -1/286 that end
               on passes 1 to 4, each framed block by block against pass 1
               and the channel's bits (V5), the same for retries in which
               pass 1 still settles early (seed 8995), still pulls in over
               blocks 1 to 4 of a 774-bit window and wanders late in it
               (``frame_pullin``, seed 20245, a listed miss, N9), and
               acquires over much of a 464-bit window (``frame_tiny``, seed
               50001, N7), and ``lock_m286``
wrap           phase held at the wrap point (R3), and second passes that
               start with a skip pending (kept line 18,433) and a stall
               pending (-2,049)
full_p128      +1/128, ``out_ready`` low through the last pass, then a window
               ending at sample 4,095 while the loop skips (R2), a swinging
               timing at ki 0 with 42 skips in a pass of 4,170 cycles (V4)
               and the integral read on its top rail (V7), a 497-bit window
               at the record's end, and a kept line saturated low with the
               slope held low (a full window at -1/140)
full_m128      -1/128, as above (R2), the swing at ki 1 with the integral
               read on its bottom rail (V7), a 496-bit window at the
               record's end, a kept line saturated high with the slope held
               high (a full window at +1/160), and TIMING 0x0001 at -1/128
resets         each reset alone and both, in mid-traffic, at minimum length,
               with an access in the first cycle after; resets in scan mode
               (R4, R5), and a retry right after one cut by a core reset in
               its second pass
ring_resets    either reset in each cycle of a ring write and a ring read (R4,
               S3)
race           ``seq_start`` in the cycle of the last capture pair and the three
               after (R6)
crosstalk      one neighbor alone, canceller taps against the model (R7), the
               settings case with every register away from its reset, and
               passes at ki 15 (kept integral 0) and at ki 14 with an
               equalizer step of 14
refusals       refused requests and their flags, capture during a retry (S2),
               random back-pressure
norm           four noisy passes, coefficient norm held (S1)
============== ================================================================

A framing check runs the same retry once for each seq_passes, so that pass
p is the written pass of the retry that ends on it. A pass that holds its
framing keeps one offset from output index to channel bit index, since its
slips give one output for each channel bit. Pass 1's reference offset is
the one with the fewest errors over the second half of the window. Each
block of 64 outputs, the last one of 32 or more, takes the offset with the
fewest errors within 8 of the reference, leaving out the last 64 outputs
where the window ends within 64 samples of the record's end. Every later
pass must keep the framing rule of section 5.7 in every block: where pass
1 takes one offset in a block and in the blocks on either side, the later
pass takes that offset, or, past a slip of pass 1 in a block after the
one in which its halves start (output n - 2H), pass 1's offset in that
block. It must also make at most 1% errors at the reference offset, and
the figure framing_shifts counts the later passes that break the rule.
``frame_hover`` runs without the error bound: its pass 1 makes 23 errors
in 737 outputs, and its later passes 12 to 16. Five runs are listed
misses of section 5.7, each run without the error bound: every later pass
of ``frame_pullin`` must break the rule in block 0 alone, and pass 4 in
block 11 as well; of ``frame_slip`` in blocks 0 to 3; of
``frame_before`` in blocks 0 to 8; of ``frame_inside`` in every block
but 35 and 36, where pass 1 slips; and of ``frame_wander`` in block 3.
Each such pass prints ``MISS``, is not counted in framing_shifts, and
fails the run if its blocks differ from the listed ones.

The adaptation latency is measured by ``scripts/measure_latency``. Two copies
of the design differ in one target sample, and the script times the sample's
slot, the first interpolator output whose window holds it and the first
accumulator that differs. The window-to-accumulator time of samples with a
nonzero weight stands in for samples that the phase gives no weight (section
2.4). The equalizer step shift is set to 6 in both copies so that a single
sample always moves an accumulator.

14. 133 MHz grade
=================

14.1 Grade
----------

The 133 MHz grade is release 1.2's function with ``core_clk`` at 7.5 ns at
the slow corner (1.08 V, 125 C). Its RTL is release 1.2's, the frozen RTL
with the patch of ``eco/``, at four canceller taps. Its testbench, cases
and model are release 1.2's, and every run of the testbench runs at
7.5 ns. It is synthesized and laid out afresh, not changed on release
1.2's layout, but in release 1.2's die, core, pin map and TopMetal1
straps, so that chip integration can place either grade in the same hole. Its layout is built by ``make g133-final`` into
``build/g133`` with release 1.1's flow stages and the settings of
``g133/config.mk``.

14.2 Constraints
----------------

One SDC serves both grades. It takes the functional period from
``CORE_PERIOD`` (8.47 ns where that is not set) and gives each interface
its share of the period, rounded to 0.1 ns as the specification states its
budgets. The table gives the budgets of both grades. Each rounded budget of
the grade lies at or above its share, so it is no easier than the
specification's.

================ ======= ================= ================= =================
Interface        Share   8.47 ns           7.5 ns, share     7.5 ns, SDC
================ ======= ================= ================= =================
``cap_*``        65%     5.5 ns            4.875 ns          4.9 ns
``out_ready``,   45%     3.8 ns            3.375 ns          3.4 ns
``out_*``
``seq_*``        50%     4.2 ns            3.75 ns           3.8 ns
``scan_*``       40%     3.388 ns          3.0 ns            3.0 ns
``ring_*``       -       20 ns             20 ns             20 ns
================ ======= ================= ================= =================

At 8.47 ns every command of the SDC evaluates as before, so releases 1.1
and 1.2 rebuild to the same netlists and layouts. The shift mode and
``ring_clk`` stay at 50 ns. The capture flops get 2.6 ns from the west pins.

14.3 Layout
-----------

The grade's netlist holds 26,399 cells, 3,423 of them registers, against
26,071 for release 1.2 at 8.47 ns, and in the frozen outline it starts at
54.2% utilization with scan flops counted, against the 53% that sized the
outline (run r26). Macro places, halos, pins, power grid, placement density (0.60),
scan chains and repair margins are release 1.1's. At the first placement
only the record and result reads and the canceller accumulates failed, by
up to 0.30 ns with ideal clocks, and the SRAM branch of the tree and the
repair after it closed them as in release 1.1 (run r26). The grade's scan
chains hold 478 or 479 ``core_clk`` flops each, so a shift takes 543
cycles (run r30).

The clock tree is the grade's own. Every pin of the tree must keep its
slew under 150 ps at the slow corner with the metal fill and maximum RC,
and release 1.1's settings left ten pins at 150 to 166 ps (run r27). The
grade builds the tree of sg13g2_buf_8 and sg13g2_buf_16 with at most
400 um between its cells, gives each SRAM a leaf buffer of its own, and
moves the buffer that each clock gate drives next to the gate, because the
gate comes in one size (run r28). The SRAM branch has no distance limit,
so its clock pins still arrive about 0.5 ns ahead of the registers for the
record reads. The larger tree cells raise the clock power of the workload
from 6.1 to 7.8 mW (runs r27 and r30). Each scan input drives a buffer at its pin, because the
chains start up to 1 mm west of their pins and the timing model could not
stand in for that wire behind a port (run r29).

14.4 Margins
------------

The table gives the worst setup slack of each class of path on the
grade's final layout at the slow corner, with OCV, uncertainty and the
flow's extraction (``scripts/path_classes.tcl``, run r30). The classes
with more than 1 ns of slack (record and result writes, stream and
sequencer outputs) are left out.

=============================== ============ ====================================================
Class                           Slack (ns)   Worst path
=============================== ============ ====================================================
phase loop                      +0.627       ``u_timing.sums[51]`` to ``u_timing.phase[10]``
integral to kept sums           +0.477       ``u_timing.integral_value[0]`` to ``u_timing.sums[73]``
canceller accumulates           +0.524       ``u_regs.cancel_shift[0]`` to an accumulator
equalizer accumulates           +0.507       ``u_regs.eq_shift[1]`` to ``eq_coef[56]``
t0 accumulator                  +0.894       ``u_detector.gradient_down`` to ``u_detector.t0_accumulator[5]``
record reads                    +0.409       ``u_rec_inner`` ``A_DOUT[50]`` to its output register
result reads                    +0.419       ``u_result`` ``A_DOUT[6]`` to ``u_output.g_entry[1].word[6]``
capture inputs                  +1.407       ``cap_first`` to ``u_capture.pair_first``
sequencer inputs                +0.576       ``seq_window_len[0]`` to ``u_control.running``
equalizer products and trees    +0.465       ``eq_coef[27]`` to ``u_equalizer.g_row[0].c[20]``
timing unit interpolator        +0.503       ``u_canceller.cancel_phase[9]`` to ``u_timing.g_row[0].c[14]``
detector                        +0.645       ``u_detector.path[71]`` to ``u_detector.release_distance[7]``
canceller products and sums     +0.881       ``u_regs.cancel_enable[2]`` to ``u_canceller.cancel_sample[3]``
=============================== ============ ====================================================

Every accumulate closes in one cycle, as at 8.47 ns, and the adaptation
latency stays at 9 cycles on sample slots and 10 on skip slots, because the
pipeline is unchanged.

14.5 Clock slew limit
---------------------

Every pin of the grade's clock trees, from the root buffers to the clock
pins of the registers, clock gates and SRAMs, must keep its slew under
150 ps at the slow and fast corners in both modes, with the metal fill and
the views' maximum and minimum RC. The limit follows from the clock-pin
tables of the kit's models. The table gives, for each clock pin and
corner, the input transitions over which its timing and power tables are
characterized, the two points of that axis around 150 ps, and the pin's
``max_transition``, all in ps. The register (sg13g2_sdfrbpq_1 and _2) and
the clock gate (sg13g2_slgcp_1) have the same axes at the slow, typical and
fast corners, and both SRAMs (512x64 and 512x32) have the same axes at each
corner.

================ ========================== ======= ================ ============= ==============
Clock pin        Tables                     Corner  Axis             Around 150 ps max_transition
================ ========================== ======= ================ ============= ==============
cells, ``CLK``   delay, slew and power      all     18.6 to 2,507.4  96.6, 174.0   2,507.4
cells, ``CLK``   setup, hold, pulse width   all     18.6 to 2,507.4  18.6, 516.4   2,507.4
SRAM, ``A_CLK``  delay, setup and hold      slow    8.0 to 595.2     107.2, 192.0  595.2
SRAM, ``A_CLK``  delay, setup and hold      typical 5.6 to 476.0     128.0, 244.0  476.0
SRAM, ``A_CLK``  delay, setup and hold      fast    4.0 to 380.0     112.0, 201.6  380.0
================ ========================== ======= ================ ============= ==============

No model stops the clock slew near 150 ps. The constraints set no
``max_transition``, and the tightest one in the models is that of the SRAM
clock pin at the fast corner, 380 ps. The limit is set instead by the part
of the axes that the timer can trust. Under 174.0 ps, the third point of the
cells' axis, a clock-to-output delay, output slew or clock power of a
register or clock gate is interpolated between points at most 78 ps apart,
and that of an SRAM between points at most 116 ps apart. Above it the cells'
next interval is 155.4 ps wide. The sign-off command holds the register
clock pins to 150 ps at the typical corner. The grade takes that figure
for every tree pin and for both corners, 24 ps under the 174.0 ps point,
so that the buffers and gates of the tree are timed on the same close
points as its leaves.

Releases 1.1 and 1.2 keep the trees they were signed off with, which were
built before the limit. Measured with the same check, release 1.1 has 15
tree pins over the limit, at 150.3 to 163.7 ps, and release 1.2 has 79, at
150.3 to 168.9 ps, all at the slow corner and in both modes. 56 of release
1.2's pins are the register clock pins of seven leaves, each of which took
2 to 4 of the change's 91 registers and now drives 8. At the fast corner the
worst pin is 99.3 ps in release 1.1 and 100.9 ps in release 1.2. These pins
stay open for their releases, each with its figure in a list that the
release's own checks hold the layout to (design review F1).

15. Low-power build
===================

15.1 Build
----------

The low-power build is release 1.2's function at 118 MHz (8.47 ns at the
slow corner), drawing at most 21.5 mW on the sustained replay workload
against release 1.2's 25.26 mW. Its testbench, cases, model and
constraints are release 1.2's. Its RTL is release 1.2's with two patches of
its own on top, ``lp/rtl.patch``, which adds clock gates, and
``lp/vectors.patch``, which reads the update vectors from longer delay
lines (section 15.3). Neither changes a port's behaviour, a latency or an
accumulate. It is synthesized at four canceller taps and laid
out afresh by ``make lp-final`` into ``build/lp``, in release 1.2's die,
core, pin map and TopMetal1 straps, with release 1.1's flow stages and the
settings of ``lp/config.mk``.

15.2 Clock gates
----------------

Release 1.2 already gates the banks of the replay pipeline, whose clocks
open in 64.5% of the workload's cycles, the share in which it replays, so
they do not run during capture and drain (run r33). Its other 437
``core_clk`` flops were clocked in every cycle and drew 2.12 mW, most of
them holding their value. The build gives the banks among them that load
in few cycles a clock gate of their own. Each is an ``rre_clock_gate``,
opened by ``scan_en`` in shift as the existing gates are, and its enable is
a condition that the unit already forms, widened where needed so that it
covers every cycle in which any register of the bank can change. The
registers keep their code, reset and names. The table gives each new gate,
its bank, its enable and the bank's flops.

================================ ======================================= ============================================================ =====
Gate                             Bank                                    Enable                                                       Flops
================================ ======================================= ============================================================ =====
``u_regs.u_config_gate``         configuration registers                 ``execute & write & ~busy``                                  87
``u_control.u_window_gate``      ``window_first``, ``window_len``        ``load`` (``seq_start & ~seq_busy``)                         25
``u_timing.u_sums_gate``         ``updates``                             ``retry_start | excess_valid``                               13
``u_timing.u_recip_gate``        ``recip_shift``, ``recip_rem``,         ``retry_start | recip_busy``                                 43
                                 ``half_distance``
``u_timing.u_halves_gate``       ``half_sum``, ``half_rise_sum``         ``retry_start | (excess_valid & (half_in_a | half_in_b))``   65
``u_timing.u_half_work_gate``    ``recip_square``, ``half_mean``,        ``retry_start`` or any step of the multiplier but the last,  64
                                 ``half_slope``                          or the load of a term
``u_timing.u_kept_gate``         ``kept_valid``, ``kept_line``,          ``retry_start | half_keep_step``                             32
                                 ``kept_slope``
``u_ring.u_read_gate``           ``core_read_data``                      ``execute & ~command[23]``                                   16
``u_replay.u_gate_pass``         ``state``, ``sample_index``,            ``pass_start | (state != IDLE)``                             39
                                 ``read_word``, ``remaining``
``u_capture.u_gate_state``       ``armed``, ``record``, ``pair_count``,  ``accept | (closed & armed)``                                18
                                 ``complete``
``u_output.u_gate_count``        ``bits_left``, ``lane``                 ``retry_start | take_bit``                                   16
``u_output.u_gate_write``        ``write_count``                         ``retry_start | write_enable``                               10
``u_output.u_gate_read``         ``read_count``, ``final_word``          ``retry_start | read_enable``                                19
================================ ======================================= ============================================================ =====

The configuration holds between accepted writes, the window snapshot
between idle starts, and the timing unit's update count, halves, reciprocal,
multiplier results and kept line load only at the retry's start, in the
cycles after the loop updates of pass 1 (the halves within them) and in the
steps of section 5.7, and then hold for the rest of the retry. The ring's
read data loads only on a read command. The replay's pass state changes
only from ``pass_start`` to the end of the pass, since in ``IDLE`` no slot
issues, takes or reads. A closed capture only clears ``armed``, so its read
state changes on an accepted pair or while a read is still armed. The
output counters change only on the event that counts them and on the
reset of a retry, so ``write_count``, ``read_count`` and ``final_word``
move into always blocks of their own, apart from the flags beside them
that load in every cycle.

The reason for each gate is the power of its bank on the workload, which
the table gives in release 1.2 (run r33) and in the build (run r36), as
sign-off measures it per instance.

================================ ============ ============
Bank behind the gate             Release 1.2  Build
================================ ============ ============
configuration registers          0.446 mW     0.008 mW
window snapshot                  0.127 mW     0.000 mW
pass-1 sums block                0.383 mW     0.011 mW
ring read data                   0.075 mW     0.001 mW
replay pass state                0.187 mW     0.133 mW
capture read state               0.084 mW     0.032 mW
output bit counters              0.078 mW     0.021 mW
output write count               0.050 mW     0.005 mW
output read count                0.084 mW     0.004 mW
================================ ============ ============

Not gated are the registers that load in nearly every cycle or follow a
port or another register in every cycle: ``pair_data`` and the other
capture port flops, the write address, the phase copies ``slot_phase``,
``cancel_phase`` and ``product_phase``, the status flags and the
synchronizers.

Every gate opens in each cycle in which its bank could load without it.
``make lp-enable-proof`` proves release 1.2's synthesized netlist, which
has none of the new gates, equal to the patched RTL with every register
free, and it fails on a configuration gate that misses the writes to odd
addresses (``make lp-enable-proof-bad``). An asynchronous reset reaches a
gated register as before, and a gate's latch follows its enable in the
low phase of the first clock after reset, before any edge reaches the
bank.

15.3 Update vectors
-------------------

Each canceller output carries the 12 neighbor samples of its update
vector (section 4.2), and each equalizer output its window Z' (section
6), down the pipeline to the accumulators of cycle 9. In release 1.2
that is 672 flops of canceller vectors and 210 of equalizer windows,
copied once a slot through six and three stages, which drew 4.9 mW of the
workload's 25.26 mW with their share of the tree (run r33). The build
keeps each vector where it already lies and reads it once, in cycle 8,
into the register that the accumulators read in cycle 9.

The canceller's sample x_j[n-i-4] lies at line position i + 5 in cycle 2
of the slot of r[n]. The line shifts on each take, so at the end of cycle
8 the sample lies at position i + 5 + K, where K counts the takes of
cycles 2 to 7 of that slot (at most 6). The lines are 6 places longer
(CANCEL_TAPS + 11, 15 in all), four flops keep the last takes, and the
update register loads line position i + 5 + K when the detector's metric
stage is valid. For a stall slot, K names the newest taken sample, as the
carried vector did.
Likewise the equalizer's window Z' of an output lies at positions 0 to 6
in cycle 6 and has shifted once for each valid output of cycles 6 and 7
by the end of cycle 8, so the window is 9 entries long and the update
register loads entries U to U + 6, U being that count. The build has
2,875 flops against 3,423, and the values that reach the accumulators are
release 1.2's in every cycle.

A pass start clears the lines and the window, so it must not fall within
cycles 1 to 7 of a slot still in flight, where release 1.2 had already
copied the vector. A pass starts only after the last slot of the one
before it has left cycle 9 (section 9.2), in cycle 13 of that slot, and
the assertion ``a_pass_start_quiet`` in ``rre.sv`` fails any bench run in
which a pass starts within 7 cycles of a take or an output. A disabled
neighbor's line stands still while K counts on, so its slice of the update
register differs from release 1.2, but no accumulator reads it, since that
neighbor's coefficients are gated off for the whole retry.

The equivalence checker pairs registers and cannot relate the two
structures. ``make lp-vector-proof`` proves the build's canceller, timing
unit, equalizer and detector equal to release 1.2's at the accumulators
by k-induction, from reset, for any pattern of takes, outputs, stalls and
skips, with constant configuration and pass starts at least 7 cycles
after a slot. It fails when a pass start may come one cycle earlier
(``make lp-vector-proof-bad``).

``make spacing-proof`` proves the spacing on the build's RTL by
k-induction with the Z3 solver. The whole block runs in the functional
mode with every port free in every cycle, register writes and both resets
included. The skip and stall requests are the only values of the
arithmetic that reach the control, the replay or the valid flags, so they
are cut to free inputs, and the records read free data. Every pass then
starts at least 12 cycles after the last slot flag (in cycle 13 of that
slot), whether the pass gap or ``seq_start`` starts it, and a core reset
ends every slot in flight. ``a_pass_start_quiet`` itself, whose history a
reset does not clear, is proved for core resets of at least 3 ``core_clk``
cycles (section 11.2). A shorter reset that cuts a pass, followed by a
start in the first cycle that ``seq_busy`` allows, fires it without harm.
With the pass gap cut to 6 cycles, ``make spacing-proof-bad`` gives a
counterexample.

Sections 4.2, 5.1, 6 and 9.1 describe the carried vectors of release 1.2.
Their values, and the rule that a pass start sets them to 0, hold for the
build too.


15.4 Layout
-----------

The build's netlist holds 26,320 cells, 2,875 of them registers, and
starts at 52.7% utilization of release 1.2's core with scan flops counted.
Macro places, halos, pins, power grid, placement density, scan chains and
repair margins are release 1.1's. The clock tree is the build's own. With
the builder's own aim of 83.6 ps at the register pins the tree drew
5.55 mW of the first layout's 23.57 mW (run r34), and the registers kept
65 ps to the 150 ps limit of section 14.5. The build aims at 130 ps, with
at most 500 um between tree cells, which halves the leaves' drive and
leaves the register pins at 115 ps at the slow corner with the fill. The
builder meets its aim at the leaves only, so after the tree every tree
pin estimated over 115 ps gets a larger buffer or a second one halfway to
its far loads, and the root buffers move to their clock pins. Each SRAM
gets a leaf buffer of its own and each gate's buffer moves next to the
gate, as in the 133 MHz grade, and each scan input drives a buffer at its
pin (run r35). The tree then has 555 cells and draws 3.86 mW, its worst
pin is at 130.4 ps, and the SRAM clock pins arrive 0.35 ns ahead of the
registers' mean at the slow corner (run r36).

The table gives the workload's power by group in release 1.2 and in the
build, as sign-off measures it at the typical corner.

============================================ ============ ============
Group                                        Release 1.2  Build
============================================ ============ ============
registers                                    14.16 mW     10.07 mW
clock tree buffers and inverters             5.62 mW      3.86 mW
clock gates                                  0.13 mW      0.15 mW
logic                                        3.61 mW      3.50 mW
other buffers, inverters and delay cells     1.10 mW      1.06 mW
SRAMs                                        0.60 mW      0.60 mW
total                                        25.26 mW     19.29 mW
============================================ ============ ============

15.5 Branch coverage
--------------------

The locked runs reach 99.6% of the build's lines and 429 of its 452
branches (94.9%), against 431 of 440 branches (98.0%) in release 1.2 with
the line through the halves and its slope held (run r56). Nine of the 23
missed branches are those of release 1.2 and are not changed by the
build. The other fourteen are the hold arms of
twelve gated register blocks, the arm of the halves' block in which an
update lies in neither half, and the clamp of the take count K of section
15.3. None of the fourteen can be reached in the ``func`` mode, so no case
is added for them. No case is removed and no branch is excluded, so the
figure stands as measured.

Each gated block keeps release 1.2's if chain, or the repair's, whose last
arm holds the registers when none of the load conditions is true. The gate's
enable is the OR of those conditions, so the gate is closed in every cycle
in which the hold arm would be taken and the block gets no clock edge there.
In ``rre_capture`` the enable also leaves out ``closed`` with ``armed`` low,
where the first arm would only clear an ``armed`` that is already low, and
it still never overlaps the hold arm's condition.

The halves' gate opens only on a retry start or on an update in either
half, so within its block an update in neither half never arrives.

Only ``scan_en`` opens a gate outside its enable, and in an RTL
simulation ``scan_en`` high reaches each of the twelve hold arms in every
cycle in which the block's enable is low. This is not a functional case,
because ``scan_en`` is 0 in ``func`` (section 11.1). In the netlist every register
of these blocks is a scan flop whose scan enable comes from the
``scan_en`` tree, so in shift it loads from its chain and not the hold
arm's value. The RTL has no chains, and a testbench run with ``scan_en``
high would check a behaviour that the netlist does not have. Shift
through these flops is covered on the netlist by ``scripts/scan_shift``.

K is the sum of six one-bit take flags, one for each of cycles 2 to 7 of a
slot. A slot issues in every cycle of a pass and takes at most one sample
(section 2.2). A skip slot takes one sample and a stall slot none (section
5.5). K therefore lies in 0 to 6 for any channel, configuration and
pattern of skips and stalls, and it is 6 whenever six taking slots follow
one another, which is the common case. A sum of six one-bit terms can't
be 7. The clamp keeps the line position i + 5 + K (at most 14 with four
taps) inside the 15-entry line for tools that do not bound the sum.

The table gives each branch that the build adds to the uncovered list and
the reason that no case reaches it. Line numbers are those of the build's
patched RTL (``make lp-sources``).

==================== ================================ ========================================================
File and line        Branch                           Case or reason
==================== ================================ ========================================================
rre_capture.sv 88    hold arm of ``armed``,           ``u_gate_state`` opens on ``accept | (closed & armed)``,
                     ``record``, ``pair_count`` and   which is low whenever ``closed`` and ``accept`` are both
                     ``complete``                     low
rre_control.sv 83    hold arm of ``window_first`` and ``u_window_gate`` opens on ``load``
                     ``window_len``
rre_output.sv 62     hold arm of ``bits_left`` and    ``u_gate_count`` opens on ``retry_start | take_bit``
                     ``lane``
rre_output.sv 131    hold arm of ``write_count``      ``u_gate_write`` opens on ``retry_start | write_enable``
rre_output.sv 179    hold arm of ``read_count`` and   ``u_gate_read`` opens on ``retry_start | read_enable``
                     ``final_word``
rre_regs.sv 117      hold arm of the configuration    ``u_config_gate`` opens on ``execute & write & ~busy``
                     registers
rre_ring.sv 171      hold arm of ``core_read_data``   ``u_read_gate`` opens on ``execute & ~command[23]``
rre_timing.sv 462    hold arm of ``updates``          ``u_sums_gate`` opens on ``retry_start | excess_valid``
rre_timing.sv 565    hold arm of ``recip_shift``,     ``u_recip_gate`` opens on ``retry_start | recip_busy``
                     ``recip_rem`` and
                     ``half_distance``
rre_timing.sv 592    hold arm of ``half_sum`` and     ``u_halves_gate`` opens on ``retry_start | (excess_valid &
                     ``half_rise_sum``                (half_in_a | half_in_b))``
rre_timing.sv 596    update in neither half           as above: the gate is closed for such an update
rre_timing.sv 720    hold arm of ``recip_square``,    ``u_half_work_gate`` opens on ``retry_start`` and on the
                     ``half_mean`` and ``half_slope`` loads and steps of the multiplier before the last
rre_timing.sv 757    hold arm of ``kept_valid``,      ``u_kept_gate`` opens on ``retry_start | half_keep_step``
                     ``kept_line`` and ``kept_slope``
rre_canceller.sv 311 ``count == 3'd7`` arm of         K is the sum of six one-bit flags and is at most 6
                     ``takes``
==================== ================================ ========================================================

16. Spare cells
===============

16.1 Base
---------

Release 1.5 lays the low-power build out afresh with clusters of spare
cells, so that a fault found after tape-out can be mended in metal alone.
This layout is the base (``rre_spare``). Its netlist, settings, outline, pin
map and TopMetal1 straps are the low-power build's, and the spares are
placed before global placement, so that placement, repair, the clock tree,
decap and filler work around them. The first metal change on the base is
the ERASED flag of section 17.

16.2 Kinds and counts
---------------------

The changes that a block of this kind needs after tape-out are small: a
sticky flag, a decode or compare that misses a case, or a term added to an
enable. Each takes about 5 to 20 gates and 1 or 2 flops, and a change can
span more than one unit. A sticky flag, for example, needs a flop, an AND
of its set terms, a NAND for the write-1 clear, an AND-OR for the hold and
a multiplexer into the read path. A compare needs XOR gates and a tree of
NAND and NOR gates. Each cluster holds the kinds of the table, so that
one change of that size fits in one or two clusters.

=================== ====================== ===== =====================================
Kind                Cell                   Count Use
=================== ====================== ===== =====================================
inverter            sg13g2_inv_1           2     polarity, a NAND or NOR made AND or OR
NAND2               sg13g2_nand2_1         2     decode, clear terms
NOR2                sg13g2_nor2_1          2     decode, any-of terms
AND2                sg13g2_and2_1          2     enable and set terms
OR2                 sg13g2_or2_1           2     set terms, OR into a read path
AOI21               sg13g2_a21oi_1         1     hold with set or clear
OAI21               sg13g2_o21ai_1         1     hold with set or clear
XOR2                sg13g2_xor2_1          1     compare bits
MUX2                sg13g2_mux2_1          1     read path, select
buffer              sg13g2_buf_2           1     long wire to a far load
delay               sg13g2_dlygate4sd3_1   1     hold on a short path (0.6 ns)
flop                sg13g2_sdfrbpq_1       1     state, the reset registers' scan flop
low tie             sg13g2_tielo           4     holds the cluster's inputs
high tie            sg13g2_tiehi           1     for inputs that a change leaves unused
=================== ====================== ===== =====================================

The base has 20 clusters, so 340 spares: 320 gates and 20 flops in
4,318 um2, and 100 tie cells in 726 um2. That is enough for about 16
changes of 20 gates or 10 changes of 2 flops, and the 340 spares are
1.1% of the base's cells, within the usual 1 to 2%. Each low tie holds at
most 8 inputs, the library's fanout limit, and the cells of a cluster
stand two sites (0.96 um) apart, so that the router can reach the pins
of a used spare. The high tie is left unloaded.

16.3 Clusters and reach
-----------------------

The spares cost a change its wire, so the clusters are spread to keep every
load near one. Six columns by three rows of clusters cover the band between
the SRAM rows (1,766 by 749 um), at pitches of 294 and 250 um, and one
cluster stands in each of the two channels between the records (157 by
211 um). The north-east cluster stands in the rows above the output
record. A cluster is placed on the nearest free row span to its site, and
a cluster spans 87 um of its row, so a point of any row lies at most
147 + 125 um from a cluster's centre and 43 um more from its farthest
cell. Every register and every point of every row must therefore lie
within 320 um, measured along x plus y, of a spare of each kind.

At the slow corner a wire of 320 um has 0.66 kOhm and 55 fF (the kit's
signal wire estimate of 2.07 Ohm and 0.173 fF per um). Driving it adds
0.24 to 0.56 ns to the delay of a size-1 gate (inverter 0.24, NAND2 0.37,
NOR2 and AOI21 0.48, OAI21 0.56 ns), 0.23 ns to a multiplexer and 0.12 ns
to the buffer. A spare path that goes out to a cluster and back crosses two
such wires and costs at most 1.1 ns, or 0.6 ns with the buffer on the long
leg, against a period of 8.47 ns and the base's worst setup slack of about
1 ns. A change is made where its paths keep that margin. The ECO script
reports the worst paths into the new flop and through the new nets at the
slow and fast corners, and sign-off's timing check covers every path. The long
wires also make hold easy, and the delay cell adds 0.6 ns where a short
path needs it.

16.4 Flops, reset, scan and ties
--------------------------------

Each spare flop hangs on a ``core_clk`` leaf of the tree, takes the reset
of the STATUS flags (the core reset after its synchronizer and the scan
bypass), and is stitched into a chain with its D input tied low. A used
flop then needs no new clock or reset wire and is already scanned, and
only its D input and its loads are rewired. The flops count in the chain
balance, so chains 1 to 7 hold 403 flops each. The 20 flops run on the
clock in every cycle and are counted in the power table of section 16.5.

All spares and tie cells are placed FIXED and marked don't-touch, so that
repair, the tree, decap and filler leave them. The spare flops are marked
only after global routing, since the tree builder connects their clock and
hold repair may buffer their scan inputs. Every input of an unused spare
sits on a low tie of its own cluster, and every output but a flop's scan
path is left open.

The spare report (``make spare-report``) lists the spares by kind and
cluster, checks that each is placed, fixed, don't-touch and tied as above,
and measures the reach of each kind from every register and from points
2 um apart along every row. It fails on a layout with one cluster taken
out (``make spare-report-bad``).

16.5 Layout and power
---------------------

The base is laid out with the low-power build's settings (section 15.4)
and two more, each with its reason in ``spare/config.mk``. The clusters are
placed by ``flow/spare_cells.tcl`` after the power grid and before global
placement, and the root of the ``core_clk`` tree is named, since around the
clusters the tree builder put an inverter there, behind which the SRAM
branch would see the inverted clock. The builder made the rest of the
base's tree mostly of inverters, and the trunk repair of section 15.4
upsizes them as it does buffers, which took two trunk pins from 176 ps to
under the limit. The spares add 0.25 points to the build's 52.7%
utilization at the first placement. The sign-off command lists nothing for
the spares: its structure check takes their open outputs and tied inputs,
and its equivalence check their flops, as they are.

The table gives the workload's power of the base by group beside the
build's, as sign-off measures it at the typical corner (runs r36 and r39).
The 20 spare flops run on the clock and draw 0.109 mW, the idle spare gates
and ties 0.05 uW.

============================================ ============ ============
Group                                        Build        Base
============================================ ============ ============
registers of the design                      10.07 mW     10.05 mW
spare flops                                  -            0.11 mW
clock tree buffers and inverters             3.86 mW      3.58 mW
clock gates                                  0.15 mW      0.18 mW
logic                                        3.50 mW      3.50 mW
other buffers, inverters and delay cells     1.06 mW      1.04 mW
SRAMs                                        0.60 mW      0.60 mW
ties, antenna cells and fill                 0.05 mW      0.05 mW
total                                        19.29 mW     19.11 mW
============================================ ============ ============

17. ERASED status flag
======================

17.1 Function
-------------

Release 1.5 adds one function for the decoder's firmware, STATUS bit 5,
ERASED. It is a sticky flag that sets when a bit of the written pass is
released with reliability code 0. The written pass is the last pass of a
retry, whose bits go into the output record. A bit has code 0 when its D is
below ERASE_THRESHOLD or when its step's sample lies past the record's end
(sections 7.4 and 9.3), and either sets the flag. Bits of earlier passes
never set it. No other register bit, port, latency, pass length or
accumulate changes. The change is made on the spare-cell base (section 16)
in metal only, as configuration ``rre_eco2``.

17.2 Set, clear and reset
-------------------------

ERASED shares the rules of STATUS bits 4:0 and reads through the ring at
STATUS bit 5 (interface definition, section 6.1). The table gives what acts
on it.

============================================== ============================================
Event                                          ERASED
============================================== ============================================
bit of the written pass released with code 0   sets at the edge that ends the cycle of the
                                               release
STATUS write with bit 5 at 1                   clears, unless it sets in the same cycle,
                                               when it stays set
STATUS write with bit 5 at 0                   unchanged
``core_rst_n``                                 clears
``ring_rst_n`` alone                           unchanged
============================================== ============================================

The last bit of a pass is released three cycles before the cycle in which
``seq_done`` is high. A ring command executes in the ``core_clk`` cycle that
starts at the second rising edge of ``core_clk`` after the rising edge of
``ring_clk`` that takes its ``ring_update``.

17.3 Logic
----------

``rre.sv`` forms the set term ``erased`` from the detector's ``bit_valid``
and ``bit_reliability`` and from ``last_pass``, with the same
``bit_valid & last_pass`` that ``rre_output`` takes into the record, and
passes it to ``rre_regs`` on an input of its own. ``rre_regs`` widens its
sticky register from 5 to 6 bits, with ``erased`` as bit 5 of the set
vector and ``write_data[5:0]`` of a STATUS write as the clear vector, so the
flop keeps the clear-then-set update, the asynchronous core reset and the
ungated clock of bits 4:0. The STATUS read returns the six flags in bits 5:0
and 0 in bits 7:6. The patch is ``eco2/rtl.patch``, applied after the
``lp/`` patches in a copy. Synthesized alone, the patched RTL has 26,340
cells, 2,876 of them registers, against the build's 26,325 and 2,875.

17.4 Verification
-----------------

The model gives, for every case, the STATUS flags that its retry sets, and
``status.hex`` beside each case holds them. In every case of release 1.2
the first bits of each pass have D at or near 0, since their y is formed
while the windows fill from 0 (section 9.1). At the reset threshold every
such retry therefore sets ERASED, and the bench compares bit 5 in each of
its STATUS reads. Most retries of the bench start from ERASED cleared, and
a STATUS read in pass 1 of a retry of two passes or more, over a window of
3,000 bits or more, must find it clear.

The cases below run in the test ``erased``, which follows ``refusals`` in
the same bench run (plusarg ``then=erased``), because the bench is held to
twelve runs. Each retry of a new case reads STATUS about 180 cycles after
``seq_start``, before its written pass releases an erased bit, and again
after ``seq_done``. The table gives each case and what it shows.

================ ============================ =================================================
Case             Window, passes, ERASE        Result
================ ============================ =================================================
``erased_none``  512 + 1,024, 2 passes, 0     no bit erased in either pass, ERASED stays clear
``erased_set``   as ``erased_none``, 4        bits 0 to 4 of each pass erased, ERASED set
                                              after the retry but not early in pass 1, kept
                                              by a write of 0x001F, cleared alone beside
                                              CAP_LOST_FIRST by a write of 0x0020
``erased_set``   cut by a core reset alone    ERASED set in pass 2 and cleared by the reset,
                 100 cycles before its        the STATUS read updated at the first
                 ``seq_done``                 ``ring_clk`` edge after the reset refused with
                                              REFUSED_RESET, the first read taken 0x0000
``erased_first`` 3,696 + 400, 2 passes, 0     pass 1 skips once and erases its last bit past
                                              the record's end, pass 2 does not, ERASED
                                              stays clear
``erased_end``   as ``erased_first``, 1 pass  the last bit, the only erasure, lies past the
                                              end and sets ERASED
``erased_end``   clearing write of 0x0020     ERASED reads 1, 1 and 0 after the retry
                 placed 1 cycle before, in
                 and 1 cycle after the cycle
                 that releases the last bit
================ ============================ =================================================

The clearing write is placed by the two timings of section 17.2, and the
retry must take the same number of cycles to ``seq_done`` as the untimed
one. Two of the wanted cases can't be made as asked. A STATUS read in the
first cycle after a core reset ends is refused by the ring, which takes no
update until it sees the core out of reset (interface definition, section
5.2), so the bench checks that refusal and the first read taken. Erasures
in pass 1 alone can't come from the threshold, since any threshold above 0
also erases the first bits of the written pass, so ``erased_first`` makes
them past the record's end.

``make eco2-bench-bad`` runs the test ``erased`` on the patched RTL, where
it must pass, and on a copy with each wrong flag of ``eco2/bad``, where it
must fail on ERASED. The table gives each variant and the check that fails.

=============== =================================================== ======================================
Variant         Flag                                                Check that fails
=============== =================================================== ======================================
``any_pass``    set by an erased bit of any pass                    ``erased_set`` early in pass 1
``every_bit``   set by every bit of the written pass                ``erased_none`` after the retry
``clear_wins``  cleared when it sets in the cycle of the write      clearing write in the cycle
``late_set``    set one cycle after the release                     clearing write 1 cycle after
``no_clear``    not cleared by a write of 1 to bit 5                write of 0x0020
``no_reset``    a flop without reset                                core reset in pass 2
=============== =================================================== ======================================

17.5 Metal change
-----------------

The flag is wired from spare cells on the base's routed and filled
database, with no cell added, removed, moved or resized, filler and decap
included. ``make eco2-final`` runs ``flow/eco_spare.tcl`` and then the
flow's report and GDS steps in ``build/eco2``. The script finds the nets of
the change by query: the flops ``bit_valid``, ``last_pass`` and
``bit_reliability`` of the detector and control, bit 5 of the ring's
command register, the STATUS write select (a net that the next state of
a sticky flag but the first reads within three gates and that is 1 on a
STATUS write alone, over every address read and written, by the cells'
Liberty functions), the STATUS read select (the one net that the read of
every flag but the second ANDs with it) and the D input of
``core_read_data[5]``. It stops if any of them is missing or, but for the
write select, not unique.

The logic is mapped by hand onto the spare kinds. The set term is an OR2
and a NOR2 for code 0 and two AND2s for a bit of the written pass. The
hold is a NAND2 of the write select and command bit 5, and an AOI21 and an
inverter give the flop's D, so that a set wins over a clearing write in the
same cycle. A MUX2 in front of ``core_read_data[5]`` selects the flag at
the STATUS address, where bit 5 of the STATUS read was 0 before the change.
Sign-off's equivalence check proves the changed netlist equal to the
patched RTL synthesized.

Each gate takes its spare by place. Gates whose inputs all come from one
unit form a group, which takes its spares from one cluster, and every other
gate stands alone. The script chooses the clusters that give the change the
least wire, counted from each gate to the design pins that it connects and
to the gates that drive its inputs. It starts from the whole change in each
cluster in turn, moves one group at a time while the wire shrinks, and
keeps the end with the least wire. The table gives the choice of run r43.

==================================== ======= ==================================== ============
Gates                                Cluster Inputs from                          Farthest pin
==================================== ======= ==================================== ============
OR2, NOR2 (code 0)                   c11     detector's code register             54 um
AND2 (bit of the written pass)       c03     ``bit_valid``, ``last_pass``         260 um
AND2, NAND2, AOI21, inverter, flop   c09     STATUS write select, command bit 5   180 um
MUX2 (STATUS read)                   c09     read select, old read data           176 um
==================================== ======= ==================================== ============

A used spare must lie within 320 um, the reach of section 16.3, of every
design pin that it connects. Otherwise the script stops, unless the run
names its reason in ``ECO_FAR_SPARE_REASON``, and ``make eco2-reach-bad``
shows the stop with the reach cut to 40 um. Wires between gates of the
change are not bounded, so the decode's one output crosses the block to the
set term (622 um at 1.1 ns of slew, on paths into the flag with 5.4 ns of
slack). The reliability flops' own paths stay within 0.06 ns of the base's.
The STATUS read path keeps +1.277 ns against +1.905 ns on the base, because
the MUX2's nearest cluster, c09, lies 165 to 176 um from its pins. Run r40,
the first run of the change, took all nine cells from c09, the cluster with
the least summed wire to all the drivers, about 700 um from the code
register (review row M1).

Only the nets whose pins changed lose their wires and are routed again
(25 nets: the 8 new ones, 10 that gain or lose a pin and the 7 tie nets of
the used inputs, as ``make eco2-plan`` lists them before routing). The
router may move a neighbour to clear a marker, so sign-off bounds the
rerouted nets at those 25 and one neighbour for each new net, 33 in all. Metal fill on Metal1 to Metal5 is cleared under
the new nets' guides, widened by 1 um, and within the fill's keep-out of
their wires, and is drawn again only there, at its spacing from the fill
that stayed. TopMetal1 is not touched.

18. Compact derivative
======================

18.1 Derivative
---------------

The compact derivative (``rre_compact``) is release 1.5's function, with
the ERASED flag of section 17 in its RTL, laid out afresh in an outline of
its own for a chip with less room than release 1.2's hole. It runs the
netlist that the ERASED change synthesizes (the low-power build's sources
with the change's patches), with the spare-cell base's settings, clock
tree, spare kinds and reach rule. Its die is at most 1.60 mm2, 75% of
release 1.2's 2.133 mm2, with a width to height ratio between 1:1 and 2:1.
Nothing else of the specification changes.

18.2 Area budget and outline
----------------------------

The standard cells of the placed netlist, with every flop counted at the
area of its scan flop, take 411,247 um2, and the five macros 680,130 um2.
In a die of 1.60 mm2 between 1:1 and 2:1, with the base's margins (21
sites and 3 rows), the core holds 1.546 mm2 at most (at 1:1), so the
starting utilization is at least 70.6%. The base starts at 52.9%.

The arrangement of section 18.3 fixes the core width as two records side
by side (2 x 784.48 um) and the south channel between them. Release 1.2's
channel of 196.96 um cannot be kept: with it, 231 rows make a die of
1786.08 x 895.86 um, 78 um2 over the budget, and 230 rows make it 2.002 to
1, over 2:1. The channel is narrowed to 140.32 um, which leaves 100.32 um
between the halos for the 57 south pins at a pitch of 1.44 um (82 um), and
the core height is the largest whole number of rows that keeps the die
within the budget. The table gives the outline.

========================================== ====================== ======================
Quantity                                   Base (release 1.2)     Derivative
========================================== ====================== ======================
core                                       1765.92 x 1171.80 um   1709.28 x 899.64 um
die                                        1786.08 x 1194.48 um   1729.44 x 922.32 um
die area                                   2.133 mm2              1.595 mm2
width to height                            1.495                  1.875
band between the record rows               789.12 um              516.96 um
south channel between the records          196.96 um              140.32 um
starting utilization, spares left out      52.7%                  71.0%
rows outside the halos                     1,271,952 um2          740,384 um2
row density, spares left out               32.3%                  55.5%
========================================== ====================== ======================

Row density is the standard-cell area over the rows that the floorplan
leaves outside the macros' halos, and it is what the placer and the router
see. The derivative's rows are 42% smaller than the base's, so every
placement and routing figure of the base is only a starting point. The
spares of section 18.6 add 0.23 points to the utilization and 0.48 points
to the row density.

18.3 Macro arrangement
----------------------

Capture writes the four records from the west pins, every replay cycle
reads all four into the canceller, the timing loop, equalizer and detector
follow, and the output record feeds the stream on the east edge. Two
arrangements were compared.

In the first (A), the records keep release 1.2's corners, with their pins
facing the band: the north pair in R0 and the south pair in MX. Each
record has 348 connected pins, 141 of them functional and 207 tied, each
on a tie cell of its own. They lie along its 784 um edge, where Metal2 and
Metal4 offer 1,634 tracks each, and its read data enter the band straight
below or above it, about 250 um from the band's middle. The logic fills
one band of 1,709 x 473 um of rows, and the capture pins sit at the band's
west end beside the capture registers.

In the second (B), the records are stacked along the west edge, where
capture writes them, in two facing pairs, each pair's 282 functional pins
in one channel between its records. Those pins must leave their channel
eastward on Metal3 and Metal5, which offer one track every 0.42 um, so
each channel must be about 118 um high to carry them at half of its
tracks, and more if the 414 tie cells of a pair are not all placed inside
it. The column of records is then at least 1,041 um high and 804 um wide
with its halo, and the logic fills a column of about 670 um east of it. Every
read bit crosses 400 um of channel on average before it reaches the
logic, against about 250 um in A. The record column blocks Metal1 to
Metal4 along the whole west edge, so the capture pins must enter through
the pin channels, which are already full, or cross 800 um of record on
Metal5, which costs 0.5 to 0.8 ns of the 2.72 ns that capture keeps after
its 5.5 ns input delay and the uncertainty.

========================================== ====================== ======================
Figure                                     A, records in corners  B, records on the west
========================================== ====================== ======================
die                                        1729.44 x 922.32 um    about 1503 x 1064 um
rows for logic                             743,686 um2            about 740,000 um2
read bus wire to the logic, a bit          about 250 um           400 um and more
tracks at a record's pin edge              2 x 1,634 upright      2 x 281 level
capture pins to capture registers          band's west end        through a pin channel
                                                                  or 800 um on Metal5
========================================== ====================== ======================

Both leave about the same rows for logic, since the die area is the same,
but A gives the read buses the shortest wire and the most tracks and keeps
capture beside its pins, so A is taken. Its cost is the band, which is
35% lower than the base's.

The output record no longer fits above the middle of the east edge. It
stands against the east edge in R0 with its pins down, and the stream pins
are centred under it. The 188 pins of ``u_rec_inner`` east of x 1,302 um
lie over it and can only leave westward between the two macros, on Metal3
and Metal5. Placed one halo pair under the record (40.68 um between the
macros, no rows), they would need 146% of the tracks that the router
leaves there (review row C1). The output record therefore keeps 80 um of
rows under ``u_rec_inner``, as in the base, which puts it at y 400.68 um
and leaves 127.6 um between the macros and 154.0 um of rows between it and
``u_rec_layer``. ``compact/floorplan.tcl`` stops if either gap holds less
than that. Rows stop 22 um above and below every macro and 20 um beside
it, as in the base.

18.4 Pins
---------

Every group keeps release 1.2's edge, order and layer. The table gives the
pin map, positions of the pin centres along the edge.

============== ======= ========== ============ ====================================
Group          Edge    Layer      Pitch        Span
============== ======= ========== ============ ====================================
capture (20)   west    Metal3     2.52 um      y 437.22 to 485.10 um, band middle
stream (35)    east    Metal3     2.52 um      y 294.84 to 380.52 um, under u_result
south (57)     south   Metal2     1.44 um      x 824.64 to 905.28 um, south channel
``core_clk``   south   Metal2     -            channel centre, x 864.96 um
============== ======= ========== ============ ====================================

The south channel is 100.32 um between the halos, so the pitch of the
south pins falls from release 1.2's 2.4 um to the largest multiple of the
0.48 um track that fits both halves beside ``core_clk``, 1.44 um (three
tracks). A pin then has a track free on each side for its first Metal2
segment, and the router turns each one up to Metal3 within the channel.

18.5 Power grid
---------------

The grid is the base's: Metal1 rails, vertical TopMetal1 straps 2.2 um
wide at a 50.4 um pitch (25.2 um between a VDD and a VSS strap) from an
offset of 13.6 um, and Metal5 straps 2 um wide every 40 um over each SRAM,
across its Metal4 supply bars. The straps are the block's supply pins, 34
of each net across the 1,729 um die, and TopMetal2 stays free for the top.
At 50.4 um the base's placed estimate, in which every strap feeds the
grid, dropped 1.37% on VDD (run r39). The derivative's placement target
rises from 0.60 to 0.68 (section 18.7), which packs more current into the
densest rows. The derivative's own placed estimate drops 1.84% on VDD and
2.13% on VSS (run r44), within the 3% limit, so the pitch is kept, and
sign-off's static drop on the routed layout is given in section 18.8.
TopMetal1 crosses the macros, where the Metal5 straps of the SRAM grid
meet it.

18.6 Spare cells
----------------

Each cluster holds the kinds and counts of section 16.2, and the reach rule
of section 16.3 stands: every register and every point of every row lies
within 320 um, along x plus y, of a spare of each kind. A cluster spans
87 um of its row, so a point must lie within 277 um of a cluster's centre.
Six columns by two rows over the band (1,709 by 473 um of rows) give
pitches of 284.9 and 236.5 um, and a point of the band then lies at most
142.4 + 118.2 = 260.6 um from a centre. Five columns would leave 289 um.

The north-east site of the upper row would fall inside the output record,
so it moves up into the rows above the record (y 667 um), and the site
beside it moves to x 1,240 um, west of the record's halo. The rows below
the record lie within about 170 um of the south-east cluster, those above
it within 182 um of the moved north-east one and those beside it within
160 um of the other. Each channel between the records keeps one cluster,
since its far rows lie 460 um from the band's clusters. The derivative has
14 clusters: 238 spares with 14 spare flops, and 70 tie cells. The spare
report of section 16.4 checks the plan on the derivative's layout.

18.7 Layout settings
--------------------

The derivative runs the flow's scripts with the base's settings and seven
of its own, each with its reason in ``compact/config.mk``. The table gives
them beside the base's.

======================= ======================== =====================================================
Setting                 Base                     Derivative
======================= ======================== =====================================================
``FROZEN_CORE_SIZE``    1765.92 x 1171.80 um     1709.28 x 899.64 um (section 18.2)
``MACRO_PLACEMENT_TCL`` ``flow/floorplan.tcl``   ``compact/floorplan.tcl``, output record in the band
                                                 with the stream pins under it (section 18.3)
``RESULT_GAP_ROWS``     -                        80 um of rows between ``u_rec_inner`` and the output
                                                 record (review row C1)
``SPARE_SITES``         20 sites                 14 sites (section 18.6)
``PLACE_DENSITY``       0.60                     0.68
``METAL_FILL_RULES``    ``flow/metal_fill.json`` ``compact/metal_fill.json``, Metal2 keep-out 0.45 um
                                                 (section 18.8)
``METAL_FILL_EDGE``     -                        1.0 um, fill in the margin between core and die
``POST_CTS_TCL``        ``flow/clock_tree.tcl``  ``compact/clock_tree.tcl``: a buf_8 beside each clock
                                                 gate with several loads over 115 ps at the placement
                                                 estimate, then ``flow/clock_tree.tcl``
======================= ======================== =====================================================

The rows start at 58.9% with the spares, against 33% in the base, and the
tree and repair add about 4 points. A placement target of 0.68 leaves the
placer room above that in every bin, where the base's 0.60 would pack the
logic to within 5 points of its floor. Every other setting, the clock tree's
aim and trunk repair, the scan inputs' buffers, the router's layer
adjustments, decap, hold margin, the ECO stage and the metal fill, is the
base's.

18.8 Fill
---------

The kit asks for 35% of the die on Activ and on each of Metal1 to Metal5.
The first routed layout of the derivative (run r45) held Activ at 34.4%,
Metal2 at 30.8% and Metal3 at 34.1%, with the fill of section 12.7. The
SRAMs hold 35% Activ, 38% Metal2 and 41% Metal3 of their own area and now
cover 43% of the die, against 32% in the base, so the rest of the die must
make up the difference with less room: in the band's denser rows the
0.84 um keep-out left Metal2 fill 10.2% of the die, against about 17% in
the base.

The fill therefore also takes the margin between the core and the die
edge, up to 1 um from the edge (``METAL_FILL_EDGE``), on every layer, and
Metal2 and Metal3 fill keep 0.45 um from other shapes, and Metal2 fill
0.45 um from other fill, just over the kit's 0.42 um
(``compact/metal_fill.json``). Shapes stay at the base's sizes, since the
kit's MxFil.a1 wants fill at least 1 um wide. The table of section 12.7
gives the cost: a fill edge at 0.42 um adds up to 0.029 fF/um to a Metal2
wire alone, a quarter of what a neighbour at minimum spacing couples.
The clock wires keep their keep-outs. ``make fill-timing`` measures the
slack with the fill's parasitics.

The database holds no Activ layer, so the Activ fill joins the merged GDS
after the flow's last step (``compact/activ_fill.py``). Squares of 3.4 um,
and of 1.4 um where those do not fit, 1.6 um apart, fill the halos and the
margin 1 um inside the die edge, 2 um clear of every cell and macro
outline. That clears the cells' Contact, GatPoly, NWell and transistors by
more than the kit's 1.1 um (AFil.c), 1.0 um (AFil.d, AFil.e) and 0.42 um
(AFil.c1). On the first layout it adds 47,219 um2, 3.0% of the die.

18.9 Results
------------

The table compares the derivative with the base, from sign-off and the own
scripts on each layout (runs r39 and r45).

============================================ ===================== =====================
Figure                                       Base (r39)            Derivative (r45)
============================================ ===================== =====================
die, core                                    2.133 / 2.069 mm2     1.595 / 1.538 mm2
starting utilization, row density            52.9%, 32.6%          71.1%, 55.9%
placed cells, cell area                      30,858, 446,994 um2   31,210, 449,714 um2
wire                                         1,427,690 um          1,444,597 um
setup, slow, ``func`` / ``shift``            +0.963 / +26.92 ns    +0.559 / +26.69 ns
hold, fast, ``func`` / ``shift``             +0.087 / +0.093 ns    +0.092 / +0.098 ns
power, workload, typical                     19.11 mW              19.35 mW
static drop                                  0.046%                0.055%
``core_clk`` insertion, slow, mean           1.34 ns               1.46 ns
register skew, slow                          0.160 ns              0.425 ns
tree pins, worst slew, slow / fast           138.2 / 71.0 ps       144.4 / 81.3 ps
spares, worst reach                          313.1 um              297.0 um
============================================ ===================== =====================

The wire hardly changes, since the band's rows hold the same logic in less
height and the read buses still enter it straight from the records. The
worst setup path, +0.559 ns, runs from ``u_regs.cancel_shift[1]`` into the
canceller's coefficients, a fanout net that the denser band stretches.
The register skew is 2.7 times the base's, between leaves of the
equalizer, and every path still meets its bound.

19. Framing repair
==================

19.1 Change
-----------

The keep rule of section 5.7 replaces release 1.2's in every configuration
that keeps pass 1's timing: release 1.2's change on release 1.1's layout,
the 133 MHz grade, the low-power build, the spare-cell base, the ERASED
change and the compact derivative. It changes the timing unit alone, which
takes ``seq_window_len`` for the block length, and is a patch set of its
own applied after release 1.2's patches, in the low-power build's form
where the build's patches precede it. The unit holds 217 registers for
the rule, against release 1.2's 91, and synthesis gives about 1,500 more
cells (27,794 against 26,320 in the low-power build). The ports, registers
and protocols are unchanged.

Each configuration was laid out again from the repaired netlist with its
own scripts and settings, or changed again on its start in the case of
the two metal changes (run r50). The figures of sections 14 to 18 are
those of their runs before the repair.

19.2 Results
------------

The table gives sign-off's figures and those of the own scripts on each
repaired layout (run r50). Setup is at the slow corner in ``func`` at the
configuration's period, hold sign-off's recorded figure, and power the
workload's at the typical corner.

====================================== ============ ============ ============ ============ ============ ============
Figure                                 Release 1.2  Grade        Build        Base         ERASED       Derivative
====================================== ============ ============ ============ ============ ============ ============
sign-off                               clocks open  pass         pass         pass         pass         pass
cells synthesized                      27,379       27,719       27,794       27,794       27,869       27,869
setup, slow, ``func``                  +0.151 ns    +0.327 ns    +0.936 ns    +0.801 ns    +0.801 ns    +0.779 ns
hold                                   +0.064 ns    +0.062 ns    +0.059 ns    +0.061 ns    +0.061 ns    +0.043 ns
power, workload                        26.31 mW     30.34 mW     19.65 mW     19.47 mW     19.26 mW     18.96 mW
static drop                            0.064%       0.065%       0.040%       0.043%       0.043%       0.063%
wire                                   1,622,367 um 1,484,484 um 1,486,099 um 1,560,307 um 1,562,443 um 1,425,429 um
tree pins, worst slew, slow / fast     253.8 / 101  134.8 / 65.0 137.1 / 63.5 143.3 / 69.6 143.3 / 69.6 135.7 / 71.9
                                       ps, listed   ps           ps           ps           ps           ps
register skew, slow                    0.237 ns     0.109 ns     0.183 ns     0.284 ns     0.285 ns     0.258 ns
loop accumulates, least slack          +0.602 ns    +0.403 ns    +0.931 ns    +0.812 ns    +0.812 ns    +0.793 ns
latency, RTL and netlist               9 and 10     9 and 10     9 and 10     9 and 10     9 and 10     9 and 10
bench framing shifts                   0            0            0            0            0            0
====================================== ============ ============ ============ ============ ============ ============

Release 1.2's change adds its 217 registers to release 1.1's frozen tree,
whose leaves had room for fewer. It grows 15 leaf buffers where every leaf
is full and keeps the new registers off the leaves of registers that an
input port reaches through buffers alone. It adds 4,844 cells, removes
1,029, moves and resizes none, and reroutes 7,237 nets. The ERASED change
reroutes 26 nets, of at most 33, and adds, removes, moves and resizes no
cell. Its register clock pins on the
leaves that took new registers reach 152.64 ps at the typical corner,
over sign-off's 150 ps, so it is not signed off. Keeping the new
registers within 100 um of their leaves, or at most 6 loads on a leaf of
size 4 or less, needed more room on the tree's parent nets than they
have.

20. Late line fit
=================

20.1 Change
-----------

The keep rule of section 5.7 in its form of release 1.8 fits pass 1's line
at the end of every block from block 3 on, through blocks four apart from
block 5, and keeps the latest straight one, in every configuration that
keeps pass 1's timing. It changes the timing unit alone and is a patch set
of its own, applied after the framing repair's, in the low-power build's
form where the build's patches precede it. The unit keeps the sum of the
block in progress and the means of the last five blocks, 12 registers more
than the framing repair's unit, and its fit narrows from 37 to 26 bits;
synthesis gives about 1,250 fewer cells than with the framing repair
(26,540 against 27,794 in the low-power build). The line multiplier takes 3
or 5 times the rise, for first blocks 1 and 2, the only ones that the rule
selects, from the parity of the last block. The ports, registers and protocols are
unchanged.

Each configuration was laid out again from its new netlist with its own
scripts and settings, or changed again on its start in the case of the two
metal changes (run r52). Three configurations changed their scripts or
settings. The 133 MHz grade runs the derivative's buffers at clock gates
with several loads and the low-power build's trunk repair (section 18),
since three of its gates drove two leaf buffers at up to 160.3 ps at the
slow corner. Release 1.2's change takes a new clock leaf at a new flop
whose nearest leaf with room lies beyond 150 um, since a buf_4 leaf 720 um
away drove two of the means at 263.2 ps; and the ERASED change finds the
STATUS write select by its function over every access, since on the new
base no single net drives the write select of every sticky flag (section
17.5). The layout checks hold each fresh layout to its new starting
utilization (the grade 54.65%, the build 53.17%, the base 53.42%, the
derivative 71.81% with 57.28% of its rows). The figures of sections 14 to
19 are those of their runs before the late line fit.

20.2 Results
------------

The table gives sign-off's figures and those of the own scripts on each
layout (run r52). Setup is at the slow corner in ``func`` at the
configuration's period, hold sign-off's recorded figure, and power the
workload's at the typical corner.

============================= ============ ============ ============ ============ ============ ============
Figure                        Release 1.2  Grade        Build        Base         ERASED       Derivative
============================= ============ ============ ============ ============ ============ ============
sign-off                      pass         pass         pass         pass         pass         pass
cells synthesized             26,381       26,728       26,540       26,540       26,719       26,719
setup, slow, ``func``         +0.527 ns    +0.219 ns    +1.101 ns    +0.943 ns    +0.943 ns    +0.799 ns
hold                          +0.061 ns    +0.065 ns    +0.083 ns    +0.062 ns    +0.063 ns    +0.042 ns
power, workload               26.25 mW     30.88 mW     19.36 mW     19.31 mW     19.10 mW     18.93 mW
static drop                   0.064%       0.138%       0.060%       0.041%       0.041%       0.060%
wire                          1,551,387 um 1,511,238 um 1,440,808 um 1,459,313 um 1,461,384 um 1,355,129 um
tree pins, worst slew, slow   234.2 ps     130.8 ps     130.9 ps     140.0 ps     140.0 ps     137.8 ps
tree pins, worst slew, fast   135.7 ps     60.1 ps      62.4 ps      79.4 ps      79.5 ps      69.0 ps
flop arrival spread, slow     0.245 ns     0.164 ns     0.147 ns     0.272 ns     0.272 ns     0.469 ns
loop accumulates, least slack +0.663 ns    +0.272 ns    +1.170 ns    +1.068 ns    +1.068 ns    +0.957 ns
latency, RTL and netlist      9 and 10     9 and 10     9 and 10     9 and 10     9 and 10     9 and 10
bench framing shifts          0            0            0            0            0            0
============================= ============ ============ ============ ============ ============ ============

The flop arrival spread is the own clock report's, max less min over the
``core_clk`` flops. Release 1.2's change keeps its tree pins over 150 ps at
the slow corner in ``signoff/clock_slew_open_rre_eco1.tsv`` (134 pins,
none at the fast corner), and sign-off's clock check at the typical corner
passes. It adds 3,448 cells (at most 5,100), removes 1,029, moves and
resizes none, and reroutes 5,457 nets (at most 7,600). The ERASED change
reroutes 27 nets, of at most 33, and adds, removes, moves and resizes no
cell.

21. Line through the halves
===========================

21.1 Change
-----------

The keep rule of section 5.7 in its form of release 1.9 keeps, in every
retry, the line through the means of pass 1's phase over the two halves of
its last three quarters, at a slope held within the lock range, in place
of release 1.8's latest straight line through block means, in every
configuration that keeps pass 1's timing.
It changes the timing unit alone and is a patch set of its own, applied
after the late line fit's, in the low-power build's form where the build's
patches precede it. The unit drops the block sum, the five block means,
the bend check and the line arms, and holds the two halves' sums, the
line's distance, the reciprocal and its divider, and one multiplier of a
24-bit term by a 16-bit factor with the registers of its results, and
holds the slope within its limits in a cycle of its own: 16 registers more
than release 1.8's unit in release 1.2's change (235 against 219 new
registers), and about 2,250 more cells (28,623 against 26,381 synthesized
for the change). KS's saturation is gone, since the held slope cannot
reach it. The ports, registers and protocols are unchanged.

Each configuration was laid out again from its new netlist with its own
scripts and settings, or changed again on its start in the case of the two
metal changes (run r54, and again with the slope held in run r56).
Release 1.2's change needed four fixes (design
review N10 to N12 and N15): each multiplier term loads into the register
of its own result, since a term register of 24 flops passed the room of
release 1.1's frozen clock tree; the line loads into the mean's register
and the kept registers take it saturated a cycle later, since the path
through the term's shift and then the saturation missed setup by 0.621
and 0.279 ns; a new clock leaf is a buf_8 copy of the full leaf whose
parent lies nearest, since five buf_16 copies on one buf_8 parent 386 to
680 um away read up to 244.2 ps at the slow corner; and where the leaves'
parents are full, a parent is copied onto its grandparent at the new
flop and the leaf onto that copy, since with the slope held the tree ran
out of parents with room and new flops hung on leaves up to 560 um away,
at up to 243.8 ps. The change's bounds on added cells and rerouted nets
follow its cones by their old terms, 6,400 and 9,200.
The derivative's Metal2 and Metal3 fill come nearer the wires (section
18.8), since with its denser netlist they fell under the kit's 35%. The
layout checks hold each fresh layout to its new starting utilization (the
grade 55.91%, the build 54.25%, the base 54.50%, the derivative 73.27%
with 60.32% of its rows).
The figures of sections 14 to 20 are those of their runs before the line
through the halves.

21.2 Results
------------

The table gives sign-off's figures and those of the own scripts on each
layout (run r56). Setup is at the slow corner in ``func`` at the
configuration's period, hold sign-off's recorded figure, and power the
workload's at the typical corner.

============================= ============ ============ ============ ============ ============ ============
Figure                        Release 1.2  Grade        Build        Base         ERASED       Derivative
============================= ============ ============ ============ ============ ============ ============
sign-off                      pass         pass         pass         pass         pass         pass
cells synthesized             28,618       29,264       29,000       29,000       29,052       29,052
setup, slow, ``func``         +0.247 ns    +0.192 ns    +0.837 ns    +0.750 ns    +0.750 ns    +0.705 ns
hold                          +0.086 ns    +0.082 ns    +0.069 ns    +0.064 ns    +0.064 ns    +0.063 ns
power, workload               26.29 mW     30.44 mW     19.54 mW     19.37 mW     19.16 mW     19.07 mW
static drop                   0.063%       0.062%       0.033%       0.042%       0.042%       0.057%
wire                          1,668,661 um 1,583,350 um 1,554,368 um 1,542,981 um 1,545,122 um 1,445,160 um
tree pins, worst slew, slow   187.2 ps     131.2 ps     134.1 ps     137.1 ps     137.1 ps     143.1 ps
tree pins, worst slew, fast   102.3 ps     81.2 ps      67.7 ps      72.6 ps      72.7 ps      76.1 ps
flop arrival spread, slow     0.204 ns     0.131 ns     0.187 ns     0.174 ns     0.174 ns     0.208 ns
loop accumulates, least slack +0.623 ns    +0.436 ns    +0.911 ns    +0.844 ns    +0.843 ns    +0.883 ns
latency, RTL and netlist      9 and 10     9 and 10     9 and 10     9 and 10     9 and 10     9 and 10
bench framing shifts          0            0            0            0            0            0
============================= ============ ============ ============ ============ ============ ============

The flop arrival spread is the own clock report's, max less min over the
``core_clk`` flops. Release 1.2's change keeps its tree pins over 150 ps at
the slow corner in ``signoff/clock_slew_open_rre_eco1.tsv`` (71 pins, none
at the fast corner), and sign-off's clock check at the typical corner
passes. It adds 6,305 cells (at most 6,400), removes 1,029, moves and
resizes none, and reroutes 8,980 nets (at most 9,200). The ERASED change
reroutes 27 nets, of at most 33, and adds, removes, moves and resizes no
cell. In every configuration the bench frames every later pass as pass 1
but those of the listed miss of section 13, 30 of 30 mutants and 18 of 20
control mutants are caught, and the survivors are equivalent (design
review N13).
