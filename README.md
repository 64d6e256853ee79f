# Unzha-RRE

Unzha-RRE is the read retry engine of an archival optical drive controller.
When a code row fails, it replays four captured reads (the target track, both
neighbor tracks and the adjacent layer) through a crosstalk canceller, timing
recovery, a 7-tap adaptive equalizer and a 6-state PRML detector, and streams
the detected bits with 3-bit reliabilities and erasure flags to the
product-code decoder. It is hardened as one flat IHP SG13G2 macro, `rre`,
with five single-port SRAMs and a 20 MHz register ring, in two speed grades
of one outline and pin map: 118 MHz (8.47 ns at the slow corner, 1.08 V,
125 C) and 133 MHz (7.5 ns), and a low-power build of the 118 MHz part in
the same outline. Release 1.5 lays that build out again with spare cells
and adds a STATUS flag to it in metal alone, and release 1.6 lays out the
same function in a smaller outline of its own, 1.595 mm2. Release 1.7
repairs the framing of the passes after pass 1 in every configuration
from release 1.2 on and lays them out again, release 1.8 moves pass 1's
line to the end of the pass for short windows, and release 1.9 keeps the
line through the halves of pass 1's last three quarters, at a slope held
within the lock range, in every retry; each lays the configurations out
once more.

![Routed layout](doc/layout.png)

The picture shows the 133 MHz grade's layout with the line through the
halves and its slope held, without its metal fill (run r56, sources of
commit 73a792b), drawn by `make g133-layout-image`.

## Release 1.9: the line through the halves of pass 1

Release 1.9 changes the line that pass 1 keeps for the later passes, in
every configuration that keeps it: release 1.2's change, the 133 MHz
grade, the low-power build, the spare-cell base and its ERASED change, and
the compact derivative. Release 1.8 kept the latest straight line through
pass 1's block means and nothing in a window under 497 bits or where no
line lay straight; the later passes of such a retry acquired anew and could
lock a channel bit away from pass 1 over the whole window (seeds 30046 and
50001), and a line through pass 1's pull-in gave them a false slope (seed
31649). Pass 1 now sums its excess phase over the two halves of its last
2H updates, H = floor(3n / 8), and keeps the line through both means in
every retry, whatever the window's length (datasheet section 5.7, run
r53). The slope is held within the lock range, 1/286 of a sample an
output, since a steeper rise between the halves is pass 1 still pulling
in (run r55). The timing unit divides by H with a reciprocal worked out a
bit a cycle from the retry's start and one multiplier of a 24-bit term by
a 16-bit factor, holds the slope in a cycle of its own, and release 1.8's
block means, bend check and line arms are gone, as is KS's saturation,
which the held slope cannot reach. The change is a patch set of its own,
`halffit/`, applied after `latefit/` (`rtl_lp.patch` is its form for the
low-power build's RTL), so the locked sources stay as they are. Release 1.1 keeps no timing and is
unchanged.

The framing rule of interface section 4 asks that, in every block of 64
bits in which pass 1 holds one framing, the written pass take pass 1's
framing, and after a slip of pass 1 past the start of its halves, at
most keep the line's. The bench now checks it block by block in every
framing run, and the model's sweeps count it (patch set `framerule/`,
`scripts/framing_sweep.py`, run r57). Where pass 1 holds one framing
over the whole window, the written pass keeps it in every retry of 753
bits or more at 2, 3 and 4 taps, and breaks the rule in 2 of 4,347
retries of 497 to 1,100 bits at 4 taps (none at 2, 1 at 3), 8 of 3,848
of 256 to 496 bits (11 and 8), 45 of 1,919 of 128 to 255 bits (34 and
45) and 87 of 1,978 of 32 to 127 bits (70 and 82). Where pass 1 slips a
cycle while it acquires, before its halves, the line carries its framing
after the slip and the written pass holds it from its first bit: of the
retries whose pass 1 slips, the written pass breaks the rule in 31 of 162
of 753 bits or more at 4 taps (21 of 147 at 2, 25 of 158 at 3) and 33
of 153 of 497 to 1,100 bits (18 and 21). Where pass 1 slips inside its
halves, the slope carries the slip and the written pass may take a third
framing (seed 165). Neither the channel's own line nor later passes at
pass 1's own sampling points keep the rule in every retry (run r57). The
written pass makes fewer errors than release 1.1's in every sweep, and
fewer than release 1.8's but in three held-out sweeps, where it makes up
to 2.8% more (run r55). The bench runs seeds 30046 (`frame_unfit`),
31649 (`frame_hover`) and 50001 (`frame_tiny`) block by block against
pass 1 and the channel's bits; on release 1.8's RTL their later passes
are framed otherwise, and on this release's they keep the rule in every
block and match the model word for word in every configuration. Five
runs are listed misses of the rule: `frame_pullin` (seed 20245, which
release 1.8 framed as pass 1), `frame_wander` (seed 51914, 476 bits),
`frame_slip` and `frame_before` (seeds 10571 and 8631, pass 1 slips
before its halves) and `frame_inside` (seed 165, inside them).

The table gives the targets against the figures of the last finished
layouts, those of run r56 (sources of commit 73a792b), from sign-off and
the own scripts with the bench that checks the framing rule. Run r58
signed them off with that bench at commit 20fe835, and run r59 again at
commit a8aceb3 on a new machine, where `make signoff-layouts` rebuilt
every layout from an empty build folder and each came out byte for byte
as in run r56. No commit after 73a792b changes the RTL, an RTL patch or a
layout script or setting:

- f133f82, 2746584 and a8aceb3 change or add the framing scripts
  (`scripts/framing_sweep.py`, `framing_replay.py`, `framing_search.py`),
  which neither the build nor sign-off runs.
- 20fe835 adds the patch set `framerule/` to every configuration that
  takes release 1.2's change: the case generator and `framing.py` of the
  model, and the bench's block-by-block check of the framing rule with
  its five listed misses.
- The commits after a8aceb3 change documents and run records, and add
  `scripts/framing_realign.py`, a study that neither the build nor
  sign-off runs (run r60).

| Target | Specification | 1.2 change | 1.3 grade | 1.4 build | 1.5 base | 1.5 ERASED | 1.6 derivative |
|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| Framing, bench | 0 shifts | 0, 5 listed misses | 0, 5 listed misses | 0, 5 listed misses | 0, 5 listed misses | 0, 5 listed misses | 0, 5 listed misses |
| Setup, slow, extracted | met (8.47 ns; grade 7.5 ns) | +0.247 ns | +0.192 ns | +0.837 ns | +0.750 ns | +0.750 ns | +0.705 ns |
| Hold | met | +0.086 ns | +0.082 ns | +0.069 ns | +0.064 ns | +0.064 ns | +0.063 ns |
| Power, workload, typical | build and later: at most 21.5 mW | 26.29 mW | 30.44 mW | 19.54 mW | 19.37 mW | 19.16 mW | 19.07 mW |
| Static IR drop | 3% per rail | 0.063% | 0.062% | 0.033% | 0.042% | 0.042% | 0.057% |
| Clock slew, tree pins, slow / fast | 150 ps | 187.2 / 102.3 ps, 71 pins listed | 131.2 / 81.2 ps | 134.1 / 67.7 ps | 137.1 / 72.6 ps | 137.1 / 72.7 ps | 143.1 / 76.1 ps |
| Latency, RTL and netlist | at most 10 cycles | 9 and 10 | 9 and 10 | 9 and 10 | 9 and 10 | 9 and 10 | 9 and 10 |
| Loop accumulates, least slack | one cycle | +0.623 ns | +0.436 ns | +0.911 ns | +0.844 ns | +0.843 ns | +0.883 ns |
| Cells synthesized | at most 49,000 | 28,618 | 29,264 | 29,000 | 29,000 | 29,052 | 29,052 |
| Metal-only change | bounded | 6,305 added, 1,029 removed, 8,980 nets | - | - | - | 0 added, 27 nets of 33 | - |
| Mutants, branch coverage | 85% and 70%; 90% | 30/30, 18/20; 98.0% | 30/30, 18/20; 98.0% | 30/30, 18/20; 94.9% | 30/30, 18/20; 94.9% | 30/30, 18/20; 94.9% | 30/30, 18/20; 94.9% |

Every configuration was laid out again, or changed again on its start, from
the new netlists with release 1.8's scripts and settings but for the fixes
of release 1.2's change below and the derivative's fill (runs r54 and
r56, datasheet section 21). The derivative's Metal2 and Metal3 fill now
keep 0.45 um from other shapes, and its Metal2 fill 0.45 um from other
fill, since with the denser netlist they fell under the kit's 35% of the
die (datasheet section 18.8). The netlists have 2,230 to 2,540 more cells
than release 1.8's, and the layout checks hold the higher starting
utilizations (55.91% for the grade, 54.25% for the build, 54.50% for the
base, 73.27% with 60.32% of the rows for the derivative). No script or patch of an earlier
layout became unneeded.

Release 1.2's change is signed off again. Its cones grow to 5,239 cells
and 235 registers, and four fixes were needed on release 1.1's frozen
tree (design review N10 to N12 and N15): each multiplier term loads into
the register of its own result, since a 24-flop term register passed the
tree's room; the line and its saturation take cycles of their own, since
the multiplier's path into the kept line missed setup by up to 0.621 ns;
a new clock leaf is a buf_8 copy of the full leaf whose parent lies
nearest, since five buf_16 copies on one buf_8 parent read up to 244.2 ps
at the slow corner; and where the leaves' parents are full, a parent is
copied onto its grandparent at the new flop, since with the slope held
the tree ran out of parents with room and new flops hung on leaves up to
560 um away, at up to 243.8 ps. The slow corner now has 71 tree pins over
150 ps, at most 187.2 ps against release 1.8's 134 at up to 234.2 ps,
each held to its figure in `signoff/clock_slew_open_rre_eco1.tsv`. The
bounds on the cells that the change adds and the nets that it reroutes
follow its cones by the same terms as before, 6,400 and 9,200 (6,300 and
9,100 before the slope was held). Its LEF differs from release 1.1's in
the antenna figures of `scan_mode`, whose net the change routes again.

### Open items of release 1.9

- The framing rule is not kept in every retry (datasheet 5.7, interface
  4, `signoff/pending` rows framing_short_windows and
  framing_pass1_slips, review N8 and N17; figures above, run r57). Where
  pass 1 slips a cycle while it acquires, the written pass holds the
  line's framing from its first bit, and no line can carry such a slip;
  where it slips inside its halves, the slope carries the slip. In short
  windows where pass 1 locks late or wanders about its line by a third of
  a sample or more, the line misses the start by over half a sample, and
  under 500 bits the halves give the slope no better than a few phase
  units an update. The channel's own line keeps the rule no better where
  pass 1 slips, and later passes at pass 1's own sampling points follow
  its slips but break the rule in 56 of 2,811 long retries whose pass 1
  holds, since the reused coefficients frame a block otherwise where
  pass 1 acquires near half a sample (run r57). A least-squares line,
  earlier ends, a band about pass 1's phase, pass 1's phase replayed, an
  adapting integral and release 1.8's line where straight did as well or
  worse (runs r53 and r55). Keeping pass 1's phase every 64 updates would
  take some 1,365 flops, far past the room of release 1.2's frozen tree.
  In the model, realigning each later pass block by block to pass 1's
  bits, by a shift of one bit either way, keeps the rule in 50 of the 76
  retries of 256 bits or more whose pass 1 slips and that break it at 4
  taps (38 of 48 at 2, 35 of 54 at 3), `frame_slip` and `frame_before`
  among them, breaks it in none that kept it, and leaves the short
  windows as they are (`scripts/framing_realign.py`, run r60, review
  N18). It is not in the model or the RTL: it needs a block of the later
  pass's bits before the block's shift is known, 264 flops or more
  against the room of release 1.2's frozen tree, or a rewrite of each
  block through the output record's one port.
- Five bench runs are listed misses of the framing rule, in every
  configuration that takes release 1.2's change. Each prints `MISS`, is
  not counted in framing_shifts, runs without the framing test's 1% error
  bound, and fails the run if the blocks that break the rule change
  (review N9, N16, N17). Each runs four passes, and passes 2, 3 and 4 each
  break the rule:
  - `frame_pullin` (seed 20245, 774 bits): block 0 in every later pass,
    and block 11 in pass 4 too.
  - `frame_slip` (seed 10571, 3,428 bits): blocks 0 to 3; pass 1 slips a
    cycle before its halves.
  - `frame_before` (seed 8631, 2,728 bits): blocks 0 to 8; pass 1 slips
    a cycle before its halves.
  - `frame_wander` (seed 51914, 476 bits, from the random tiny sweep):
    block 3.
  - `frame_inside` (seed 165, 3,973 bits): blocks 0 to 61 but 35 and 36;
    pass 1 slips a cycle inside its halves.

  `frame_hover` (seed 31649) keeps the rule in every block but runs
  without the bound too: its pass 1 makes 23 errors in 737 outputs and
  its later passes 12 to 16.
- Two control mutants of release 1.2's change and two of the build's
  survive; each is equivalent by the reasoning of review N13, and no test
  can reach them. The rates, 90% in both, meet the limit of 70%.
- Release 1.2's change: 71 tree pins at 150.3 to 187.2 ps at the slow
  corner on release 1.1's frozen tree, held in
  `signoff/clock_slew_open_rre_eco1.tsv` (sign-off's own clock check, at
  the typical corner, passes).
- A source copy written by a make during a run can break a configuration's
  sign-off, as listed in release 1.6; the rules of `make signoff` stand.

## Release 1.8: the written pass framed as pass 1 in short windows

Release 1.8 changes where pass 1 fits the line that the later passes
start on, in every configuration that keeps it: release 1.2's change, the
133 MHz grade, the low-power build, the spare-cell base and its ERASED
change, and the compact derivative. Windows under 1,009 bits keep blocks
of 128 updates, and release 1.7 fitted lines only over updates 128 to
639, where pass 1 near the edges of the lock range still pulls in: a line
through the pull-in gave the later passes a wrong slope (seed 20245), and
a bent pull-in kept nothing, so they restarted and locked a sample away
(seed 20216). Pass 1 now fits a line at the end of every block from block
3 on, through blocks two apart up to block 4 and four apart from block 5,
and keeps the latest straight one (datasheet section 5.7, run r51). The
timing unit keeps the means of the last five blocks; the line multiplier
has only the two arms that the rule selects, and the comment above the fit
gives the bend limit as an eighth of a sample. The change is a patch set
of its own, `latefit/`, applied after `framing/` (`rtl_lp.patch` is its
form for the low-power build's RTL), so the locked sources stay as they
are. Release 1.1 keeps no timing and is unchanged.

In the reference model's block-framed sweeps, no retry whose pass 1 holds
one framing writes a pass framed otherwise in the random sweep (2,885
retries, 753 to 4,096 bits) or the random short sweep (1,483, 497 to
1,100 bits), at 4 and at 2 canceller taps; release 1.7 framed 2 of the
short ones otherwise at each. The rule is not assured: in held-out sweeps
on seeds that it was not designed on, the written pass is framed
otherwise in 3 of 4,946 such retries at 4 taps and 2 of 4,962 at 2 taps
(release 1.7: 5 and 1), listed below. The bench runs seeds 20245
(`frame_pullin`) and 20216 (`frame_unkept`) block by block against pass 1
and the channel's bits; on release 1.7's RTL their later passes are
framed otherwise, and on this release's they are framed as pass 1 and
match the model word for word in every configuration.

The table gives the targets against the figures of the layouts with the
late line fit, from sign-off and the own scripts (run r52). Every layout
rebuilds from the sources of commit 6d942f9; later commits change
documents and records only.

| Target | Specification | 1.2 change | 1.3 grade | 1.4 build | 1.5 base | 1.5 ERASED | 1.6 derivative |
|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| Framing, bench | 0 shifts | 0 | 0 | 0 | 0 | 0 | 0 |
| Setup, slow, extracted | met (8.47 ns; grade 7.5 ns) | +0.527 ns | +0.219 ns | +1.101 ns | +0.943 ns | +0.943 ns | +0.799 ns |
| Hold | met | +0.061 ns | +0.065 ns | +0.083 ns | +0.062 ns | +0.063 ns | +0.042 ns |
| Power, workload, typical | build and later: at most 21.5 mW | 26.25 mW | 30.88 mW | 19.36 mW | 19.31 mW | 19.10 mW | 18.93 mW |
| Static IR drop | 3% per rail | 0.064% | 0.138% | 0.060% | 0.041% | 0.041% | 0.060% |
| Clock slew, tree pins, slow / fast | 150 ps | 234.2 / 135.7 ps, 134 pins listed | 130.8 / 60.1 ps | 130.9 / 62.4 ps | 140.0 / 79.4 ps | 140.0 / 79.5 ps | 137.8 / 69.0 ps |
| Latency, RTL and netlist | at most 10 cycles | 9 and 10 | 9 and 10 | 9 and 10 | 9 and 10 | 9 and 10 | 9 and 10 |
| Loop accumulates, least slack | one cycle | +0.663 ns | +0.272 ns | +1.170 ns | +1.068 ns | +1.068 ns | +0.957 ns |
| Cells synthesized | at most 49,000 | 26,381 | 26,728 | 26,540 | 26,540 | 26,719 | 26,719 |
| Metal-only change | bounded | 3,448 added, 1,029 removed, 5,457 nets | - | - | - | 0 added, 27 nets of 33 | - |
| Mutants, branch coverage | 85% and 70%; 90% | 30/30, 19/20; 97.4% | 30/30, 19/20; 97.4% | 30/30, 19/20; 94.8% | 30/30, 19/20; 94.8% | 30/30, 19/20; 94.8% | 30/30, 19/20; 94.8% |

Every configuration was laid out again, or changed again on its start,
from the new netlists with release 1.7's scripts and settings but for the
fixes below (run r52, datasheet section 20). Five block sums of 31 bits
gave release 1.2's change 62 more registers than release 1.1's frozen
tree had room for, so the unit keeps 21-bit block means instead, 12
registers more than release 1.7. On the new base no single net drives the
STATUS write select of every sticky flag, so the ERASED change now finds it
by its function over every register access (datasheet section 17.5). Three
clock gates of the 133 MHz grade each drove two leaf buffers at up to
160.3 ps at the slow corner, so the grade now buffers such gates as the
derivative does and repairs its trunks as the low-power build does. The
netlists have 1,000 to 1,250 fewer cells than release 1.7's, and the layout
checks hold the lower starting utilizations. No script or patch of an
earlier layout became unneeded.

Release 1.2's change is signed off again. Its new flops first hung on the
nearest leaves with room, up to 720 um away, at up to 263.2 ps at the slow
corner; a flop whose nearest leaf with room lies beyond 150 um now takes a
new leaf at its place where a full leaf's parent has room (19 leaf
buffers). Sign-off's clock check then passes at the typical corner, and
its pending row of release 1.7 is removed. The slow corner still has 134
tree pins over 150 ps, at most 234.2 ps against release 1.7's 258 at up to
253.8 ps, each held to its figure in `signoff/clock_slew_open_rre_eco1.tsv`.

### Open items of release 1.8

- Framing not assured (datasheet 5.7, `signoff/pending`): in the held-out
  sweeps of run r51 a later pass is framed otherwise in 4 of 4,946
  retries whose pass 1 holds at 4 taps (the written pass in 3) and in 2 of
  4,962 at 2 taps (both written), with windows of 567 to 1,134 bits. Pass
  1's block means stray from a line by up to a quarter of a sample near
  the edges of the lock range, and two of the six keep nothing. Fits
  through nearer blocks, an integral adapting from KS at four shifts and a
  canceller that restarts did as badly or worse. A phase held within a
  quarter sample of pass 1's block means framed one retry fewer otherwise
  in each held-out short sweep (2 and 1) but still missed, and would put a
  clamp into the loop cycle and pass 1's means into every later pass
  (run r51).
- `frame_pullin`'s later passes hold pass 1's framing but make 7.6 to
  15.9% errors at it, against pass 1's 2.8% (release 1.7's later passes
  made as many at their own offsets); its bench run leaves out the
  framing test's 1% error bound, which every other framing run keeps
  (design review N3).
- Release 1.2's change: 134 tree pins at 150.3 to 234.2 ps at the slow
  corner on release 1.1's frozen tree, held in
  `signoff/clock_slew_open_rre_eco1.tsv` (sign-off's own clock check, at
  the typical corner, passes).
- No case reaches the saturation of KS (review row K5).
- A source copy written by a make during a run can break a configuration's
  sign-off, as listed in release 1.6; the rules of `make signoff` stand.

## Release 1.7: later passes framed as pass 1

Release 1.7 repairs the timing that pass 1 keeps for the later passes, in
every configuration that keeps it: release 1.2's change, the 133 MHz
grade, the low-power build, the spare-cell base and its ERASED change,
and the compact derivative. Release 1.2 fitted pass 1's line over updates
128 to 511, where pass 1 is often still acquiring, and a wrong slope held
by every later pass made them slip where pass 1 held one framing. Pass 1
now fits its line over blocks that double with the pass, up to 1,024
updates, at the ends of blocks 3 and 4, and keeps the later straight line
(datasheet section 5.7, run r49). The repair is a patch set of its own,
`framing/`, applied after release 1.2's patches (`rtl_lp.patch` is its
form for the low-power build's RTL), so the locked sources stay as they
are. Release 1.1 keeps no timing and is unchanged; its later passes restart
as pass 1 did (13 of 72 retries changed framing in run r22). The layouts
of releases 1.2 to 1.6 as they were signed off before (commits 9545537,
acdec77, 3a1fe7a, 9b4221d and fbeca03) carry the fault: on them the
bench's four new retries give framing_shifts 12, and in the model sweep
below 7 retries whose pass 1 holds are framed otherwise.

In the reference model's block-framed sweep of 2,920 four-pass retries
with windows of 753 to 4,096 bits at random places, later passes were
framed otherwise where pass 1 holds one framing in 7 retries of release
1.2 and in none with the repair. The bench frames every pass block by
block against pass 1 and the channel's bits, and its four new retries
(seeds 8995, 10571, 10862 and 9764) give framing_shifts 12 on release
1.2's RTL and 0 on the repaired RTL in every configuration.

The table gives the targets against the figures of the repaired layouts,
from sign-off and the own scripts (run r50). Every layout rebuilds from the
sources of commit bbf44dd; later commits change documents, records and
the pending list only.

| Target | Specification | 1.2 change | 1.3 grade | 1.4 build | 1.5 base | 1.5 ERASED | 1.6 derivative |
|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | `clocks` fails, listed as open | PASS | PASS | PASS | PASS | PASS |
| Framing, bench | 0 shifts | 0 | 0 | 0 | 0 | 0 | 0 |
| Setup, slow, extracted | met (8.47 ns; grade 7.5 ns) | +0.151 ns | +0.327 ns | +0.936 ns | +0.801 ns | +0.801 ns | +0.779 ns |
| Hold | met | +0.064 ns | +0.062 ns | +0.059 ns | +0.061 ns | +0.061 ns | +0.043 ns |
| Power, workload, typical | build and later: at most 21.5 mW | 26.31 mW | 30.34 mW | 19.65 mW | 19.47 mW | 19.26 mW | 18.96 mW |
| Static IR drop | 3% per rail | 0.064% | 0.065% | 0.040% | 0.043% | 0.043% | 0.063% |
| Clock slew, tree pins, slow / fast | 150 ps | 253.8 / 101.2 ps, 258 pins listed | 134.8 / 65.0 ps | 137.1 / 63.5 ps | 143.3 / 69.6 ps | 143.3 / 69.6 ps | 135.7 / 71.9 ps |
| Latency, RTL and netlist | at most 10 cycles | 9 and 10 | 9 and 10 | 9 and 10 | 9 and 10 | 9 and 10 | 9 and 10 |
| Loop accumulates, least slack | one cycle | +0.602 ns | +0.403 ns | +0.931 ns | +0.812 ns | +0.812 ns | +0.793 ns |
| Cells synthesized | at most 49,000 | 27,379 | 27,719 | 27,794 | 27,794 | 27,869 | 27,869 |
| Metal-only change | bounded | 4,844 added, 1,029 removed, 7,237 nets | - | - | - | 0 added, 26 nets of 33 | - |
| Mutants, branch coverage | 85% and 70%; 90% | 30/30, 19/20; 97.2% | 30/30, 19/20; 97.2% | 30/30, 19/20; 94.7% | 30/30, 19/20; 94.7% | 30/30, 19/20; 94.7% | 30/30, 19/20; 94.7% |

Every configuration was laid out again, or changed again on its start,
from the repaired netlists (run r50). The repair adds about 1,500 cells,
so each fresh layout starts about a point higher (the grade at 55.05%, the
build at 53.69%, the base at 53.94%, the derivative at 72.58%), and the
layout checks hold each to its new figure. Four fixes were needed on the
way, each in its configuration's scripts: release 1.2's change grows leaf
buffers where release 1.1's tree has no room and keeps new registers off
the leaves of port-facing registers; the ERASED change keys its STATUS
selects by function and keeps its spares within reach; and the derivative
buffers a clock gate that drives several leaves.

Release 1.2's change is not signed off. Its 217 new registers hang on
release 1.1's frozen tree, and sign-off finds 5 register clock pins at up
to 152.64 ps at the typical corner, over 150 ps; four attempts to place
them otherwise needed more room in the tree than it has (run r50). The
row stands in `signoff/pending`, and release 1.2's layout before the
repair is commit 9545537's.

### Open items of release 1.7

Release 1.8 closes the first three of these and row K8 of the fourth,
and its layouts and figures replace those above.

- Release 1.2's change: 5 register clock pins at up to 152.64 ps at the
  typical corner (sign-off's clock check), and 258 tree pins at 150.2 to
  253.8 ps at the slow corner, listed in
  `signoff/clock_slew_open_rre_eco1.tsv`.
- In the model's short-window sweep (1,500 retries, 497 to 1,100 bits), 2
  retries whose pass 1 holds one framing still write a pass framed
  otherwise, at windows of 755 and 774 bits near the edge of the lock
  range (`signoff/pending`, datasheet 5.7).
- The timing unit's multiplier of the line keeps arms for lines whose first
  block is 3 or 4, from the trial that fitted four lines. The rule fits
  only the first two, so those arms are never selected; branch coverage
  shows one of them, and their gates serve no function.
- No bench run has a window with two lines at block lengths of 128 or 256
  (review row K8), and no case reaches the saturation of KS (K5; still
  open).
- A source copy written by a make during a run broke the derivative's
  first sign-off of this release, as listed in release 1.6 (run r50).
- The figures of sections 14 to 18 of the datasheet and of the release
  sections below are those of their own runs, before the repair.
  Datasheet section 19 gives the repaired layouts'.

## Release 1.6: the compact derivative, and the ECO's spares by place

Release 1.6 adds the compact derivative, `signoff/rre_compact.toml`
(datasheet section 18, integration notes section 17): release 1.5's
function with the ERASED flag in its RTL, laid out afresh in an outline of
its own for a chip with less room. It runs the netlist that the ERASED
change synthesizes, with the spare-cell base's settings and seven of its
own (`compact/config.mk`), its own floorplan script
(`compact/floorplan.tcl`), fill rules and Activ fill, and has no
`[frozen]` table. The metal ECO of release 1.5 now takes each spare by
place (datasheet 17.5, run r43). Releases 1.1 to 1.5 are otherwise
unchanged.

![Routed layout of the compact derivative](doc/layout_compact.png)

The picture shows the derivative's layout without its fill, drawn by
`make compact-layout-image` from its layout with the line through the
halves and its slope held (run r56, sources of commit 73a792b).

The chosen floorplan keeps release 1.2's arrangement, the four records in
the corners with their pins facing the band, against the records stacked
on the west edge (datasheet 18.3), in a die of 1729.44 x 922.32 um
(1.595 mm2, 1.875 to 1). The south channel narrows to 140.32 um, and the
output record stands against the east edge with 80 um of rows under the
north-east record and the stream pins under it (review row C1). The
starting utilization is 71.1% with the macros and scan flops counted, and
the cells fill 55.9% of the rows outside the halos, against 52.9% and
32.6% in the base.

Release 1.6 is commit fbeca03. One `make signoff` from a fresh clone of
it, with an empty build folder and home, rebuilt all seven configurations
and gave SIGNOFF PASS for `signoff/rre.toml`, `signoff/rre_eco1.toml`,
`signoff/rre_133.toml`, `signoff/rre_lp.toml`, `signoff/rre_spare.toml`,
`signoff/rre_eco2.toml` and `signoff/rre_compact.toml`. Every own script
passed on the seven layouts (150 PASS lines, no FAIL), with the clock slew
of releases 1.1 and 1.2 open at its listed figures (run r47, 113 minutes,
three configurations at a time). The clone lay outside the folder that
holds the lock, so that run gave the lock check as not applicable, and
`signoff lock` passed in the working checkout. Releases 1.1 to 1.4 and
the base came out byte-identical to run r41 in their DEFs and netlists,
and the ECO and the derivative to runs r43 and r45. The release runs
`signoff run signoff/rre_compact.toml --release` and `signoff run
signoff/rre_eco2.toml --release` gave SIGNOFF PASS with nothing open (runs
r48 and r46).

The table gives the targets against the measured figures of the base, the
ECO with spares by place and the derivative. The base's figures come from
run r39 (commit 9b4221d), the ECO's from run r43 (commit c3b8ece) and the
derivative's from run r45 (sign-off with `--record` and
`make compact-own-checks` on the layout of commit 9b88a19).

| Target | Specification | Base (r39) | ECO (r43) | Derivative (r45) |
|---|---|---|---|---|
| Die | base and ECO: release 1.2's; derivative: at most 1.60 mm2, 1:1 to 2:1 | 2.133 mm2, 1.495 to 1 | the base's | 1.595 mm2, 1.875 to 1 |
| Starting utilization, row density | measured by `make *-layout-check` | 52.9%, 32.6% | the base's | 71.1%, 55.9% |
| Power, workload, typical | at most 21.5 mW | 19.11 mW | 18.90 mW | 19.35 mW |
| Setup, slow corner, extracted | met at 8.47 ns; shift at 50 ns | +0.963 ns; +26.92 ns | +0.962 ns; +26.92 ns | +0.559 ns; +26.69 ns |
| Hold, fast corner | met in both modes | +0.087 ns, +0.093 ns | +0.087 ns, +0.093 ns | +0.092 ns, +0.098 ns |
| Clock slew, every tree pin | 150 ps, both corners and modes | 138.2 ps slow, 71.0 ps fast | 138.2 ps slow, 71.1 ps fast | 144.4 ps slow, 81.3 ps fast |
| Clock insertion and register skew, slow | reported | 1.34 ns, 0.160 ns | the base's | 1.46 ns, 0.425 ns |
| Static IR drop, workload | 3% per rail | 0.046% | 0.046% | 0.055% |
| Wire | reported | 1,427,690 um | the base's and 25 nets | 1,444,597 um |
| Scan | 8 chains, `core_clk` chains within one flop, spares counted | 403 flops each | the base's | 402 or 403 flops, 14 spare flops among them |
| Spares | kinds and counts of datasheet 16.2, reach 320 um | 20 clusters, 340 spares, 100 ties, reach 313.1 um | 9 used: 2 in c11, 1 in c03, 6 in c09 | 14 clusters, 238 spares, 70 ties, reach 297.0 um |
| Metal-only change | no cell added, removed, moved or resized; rerouted nets bounded | - | 0, 0, 0, 0; 28 nets rerouted of at most 33 | - |
| Latency, RTL and final netlist | at most 10 cycles | 9 and 10 | 9 and 10 | 9 and 10 |
| Loop accumulate, one cycle | phase loop and every coefficient accumulate | phase loop +1.266 ns, canceller +1.041, equalizer +1.252, t0 +1.533 | phase loop +1.264 ns, canceller +1.041, equalizer +1.251, t0 +1.533 | phase loop +0.852 ns, canceller +0.599, equalizer +0.801, t0 +0.990 |
| Cells | at most 49,000 | 26,320 synthesized, 30,858 placed | 26,335 synthesized, 30,858 placed | 26,335 synthesized, 31,210 placed |
| DRC, LVS, antennas | clean | clean | clean | clean |
| Density and filled-layout timing | kit's rules; met | least window 27.46%; +0.877, +0.078 ns | least window 27.41%; +0.876, +0.078 ns | Activ 37.4%, Metal2 36.3%, least window 30.2% (Metal3); +0.428, +0.098 ns |
| Bench, mutants, coverage | 85% of 30, 70% of 20; 90% | 30/30, 19/20; 99.1%, 95.1% | 30/30, 19/20; 99.1%, 95.1% | 30/30, 19/20; 99.1%, 95.1% |

The ECO (datasheet 17.5, run r43) takes the OR2 and NOR2 of the code
decode from cluster c11 beside the detector's code register, the AND2 of
bit valid and last pass from c03 and the other six cells from c09, so one
wire crosses the block. It reroutes the change's 25 nets, and the router
moved two neighbours. The reliability flops' own paths lose at most
0.06 ns against the base, against 0.66 ns in run r40, and the STATUS read
path through the new multiplexer keeps +1.277 ns (+1.905 ns on the base),
since c09 is the MUX2's nearest cluster. The script stops on a used spare
beyond 320 um of a design pin that it connects unless the run names a
reason, which `make eco2-reach-bad` shows.

The run records are in `runs/`: r43 (the ECO with spares by place), r44
(the derivative's floorplan trials), r45 (its closure and sign-off), r46
(the release run of the ECO), r47 (the clean `make signoff` of all seven)
and r48 (the release run of the derivative).

### Open items of release 1.6

- The derivative's register skew at the slow corner is 0.425 ns, 2.7
  times the base's, between leaves of the equalizer, and its cause was not
  traced. Its worst setup path, +0.559 ns against the base's +0.963 ns,
  runs from `u_regs.cancel_shift[1]` into the canceller's coefficients.
- The derivative's Metal2 and Metal3 hold 36.3% and 36.2% of the die,
  about one point over the kit's 35%, with the fill in the margin between
  core and die and a Metal2 keep-out of 0.45 um, which adds coupling that
  the filled layout's timing counts (+0.428 ns setup, against +0.559 ns by
  sign-off without the fill). Its decap is 722 pF, a third of the base's,
  since the denser rows leave fewer gaps.
- The guide map of the derivative's global route (run r44) shows Metal2 over
  its adjusted tracks in the east margin beside the output record and at
  the mouth of the south channel. The router cleared both.
- The ECO's STATUS read path keeps +1.277 ns, not the base's +1.905 ns,
  since the MUX2's nearest cluster lies 165 to 176 um from its pins, and
  the decode's one output crosses the block (622 um, 1.1 ns of slew). The
  reach is bounded from each used spare to the design pins that it
  connects, not between gates of the change. Sign-off counts 28 rerouted
  nets where the DEFs differ in 27 (review row M7).
- A make that finds a changed file under `scripts/` or `tests/` copies the
  patched sources again and writes their cases anew, so a sign-off run or
  own script reading them from the same build folder at that moment fails
  (run r45, attempt 1). `make signoff` builds all sources before its
  configurations run.
- `make compact-floorplan-bad`, `make eco2-reach-bad` and the other -bad
  targets show their checks failing, but `make signoff` does not run them.
- Carried over from release 1.5: the two bench cases that can't be made as
  asked, the SRAM clock ahead of the registers, `a_pass_start_quiet` on
  resets shorter than 3 cycles, one control mutant, branch coverage of
  95.1%, 61 inputs without a diode inside, and the open clock slew of
  releases 1.1 and 1.2.

## Release 1.5: spare cells and the ERASED flag in metal

Release 1.5 holds two configurations (datasheet sections 16 and 17,
integration notes section 16). The base, `signoff/rre_spare.toml`, is the
low-power build laid out afresh with 20 clusters of spare cells, in
release 1.2's die, pins and TopMetal1 straps, with the build's netlist,
sources and settings and two settings of its own (`spare/config.mk`). The
ECO, `signoff/rre_eco2.toml`, adds STATUS bit 5, ERASED, a sticky flag for
erased bits of the written pass, on the base's routed and filled database
with spare cells and new wires alone: its `[frozen]` table keeps the
base's cells, fill cells, pins, outline and TopMetal1, and its goals allow
no cell added, removed, moved or resized. The change's RTL, model and
bench are patches in `eco2/` on top of the build's copy
(`make eco2-sources`). Releases 1.1 to 1.4 are unchanged.

![Routed layout of the ECO](doc/layout_eco2.png)

The picture shows the ECO's layout without its metal fill, drawn by
`make eco2-layout-image` from its layout with the line through the halves
and its slope held (run r56, sources of commit 73a792b).
`doc/layout_spare.png` shows the base, which
differs only in the change's nets.

Release 1.5 is commit 9b4221d. One `make signoff` from a fresh clone of
it, with an empty build folder and home, rebuilt release 1.1, the ECO of
release 1.2, the 133 MHz grade, the low-power build, the base and the ECO,
and gave SIGNOFF PASS for `signoff/rre.toml` (31 checks),
`signoff/rre_eco1.toml`, `signoff/rre_133.toml`, `signoff/rre_lp.toml`,
`signoff/rre_spare.toml` and `signoff/rre_eco2.toml` (32 each). Every own
script passed on the six layouts (128 PASS lines, no FAIL), with the clock
slew of releases 1.1 and 1.2 open at its listed figures (run r41, 184
minutes). Releases 1.1 to 1.4 came out byte-identical to run r37 in their
DEFs and netlists, and the base and the ECO to runs r39 and r40. The
release run `signoff run signoff/rre_eco2.toml --release` gave SIGNOFF PASS
with nothing open (run r42).

The table gives the targets against the measured figures of the build, the
base and the ECO. The build's figures come from run r36, the base's from
run r39 and the ECO's from run r40 (sign-off with `--record` and the own
scripts on the layouts of commit 9b4221d).

| Target | Specification | Build (r36) | Base (r39) | ECO (r40) |
|---|---|---|---|---|
| Power, workload, typical | at most 21.5 mW | 19.29 mW | 19.11 mW, spare flops 0.11 mW | 18.91 mW |
| Setup, slow corner, extracted | met at 8.47 ns; shift at 50 ns | +1.014 ns; +26.84 ns | +0.963 ns; +26.92 ns | +0.962 ns; +26.92 ns |
| Hold, fast corner | met in both modes | +0.076 ns, +0.089 ns | +0.087 ns, +0.093 ns | +0.086 ns, +0.093 ns |
| Clock slew, every tree pin | 150 ps, both corners and modes | 130.4 ps slow, 67.9 ps fast | 138.2 ps slow, 71.0 ps fast | 138.2 ps slow, 71.2 ps fast |
| Static IR drop, workload | 3% per rail | 0.052% | 0.046% | 0.046% |
| Scan | 8 chains, `core_clk` chains within one flop, spares counted | 400 or 401 flops | 403 flops each, 20 spare flops among them | the base's chains; the used spare flop keeps its place |
| Spares | kinds, counts and reach of datasheet 16 | - | 20 clusters, 340 spares, 100 ties, worst reach 313.1 um of 320 | 9 used, in cluster c09 |
| Metal-only change | no cell added, removed, moved or resized | - | - | 0, 0, 0, 0; 24 nets rerouted of at most 30 |
| Outline, pins, pin order, TopMetal1 | release 1.2's (ECO: the base's, and its cells) | frozen 4 of 4 | frozen 4 of 4 | frozen 5 of 5, `base_layers` included |
| Equivalence | final netlist against its synthesis | proved | proved | proved against the patched RTL synthesized |
| Cells | at most 49,000 | 26,320 synthesized, 30,237 placed | 26,320 synthesized, 30,858 placed | 26,335 synthesized (patched RTL), 30,858 placed |
| DRC, LVS, antennas | clean | clean | clean | clean |
| Density and filled-layout timing | within limits, met | 27.45%; +0.874, +0.094 ns | 27.46%; +0.877, +0.078 ns | 27.41%; +0.876, +0.078 ns |
| Bench, mutants, coverage | 85% of 30, 70% of 20; 90% | 30/30, 19/20; 99.1%, 95.1% | as the build | 30/30, 19/20; 99.1%, 95.1% |

The spare plan (datasheet 16.2 and 16.3): each cluster holds two each of
inverter, NAND2, NOR2, AND2 and OR2 and one each of AOI21, OAI21, XOR2,
MUX2, buffer, delay cell and scan flop, sized for changes of 5 to 20
gates and 1 or 2 flops, 1.1% of the cells in all. Six columns by three
rows cover the band between the SRAM rows, with one cluster in each
channel between the records, so that every register and row lies within
320 um of every kind, a wire that costs a size-1 gate 0.24 to 0.56 ns at
the slow corner. The spare flops sit on the `core_clk` tree, the STATUS
flags' reset and the scan chains with D tied low, so a used flop needs no
tree change and is already scanned.

The ECO (datasheet 17.5, run r40) used 8 gates and the flop of cluster
c09 and rerouted the patch's 22 nets, and the router moved one neighbour.
Setup slack stayed at +0.962 ns before and +0.961 ns after by the ECO's
own timing, and fast hold went from +0.103 to +0.097 ns. The paths
through the new logic keep +1.640 ns or more.

Findings of release 1.4's review:

- Q1: `make spacing-proof` proves by k-induction, on the build's RTL with
  every port free and the skip and stall requests cut free, that every
  pass starts at least 12 cycles after the last slot, which the
  update-vector proof's 7 rest on. It fails on a pass gap of 6
  (`make spacing-proof-bad`). No case breaks the spacing, so release 1.4
  has no fault here. A core reset shorter than 3 cycles, below the
  minimum of datasheet 11.2, can fire the assertion `a_pass_start_quiet`
  without harm.
- Q2: datasheet 15.5 gives each of the nine branches that the build's
  bench misses and why none can be reached: eight hold arms of gated
  banks, which only `scan_en` opens outside their enable, and a clamp of
  a sum that can't reach 7. No case was removed.

The run records are in `runs/`: r39 (the spare plan and the base's
closure), r40 (the ECO), r41 (the clean `make signoff` of all six) and
r42 (the release run of the ECO).

### Open items of release 1.5

- The ECO took all nine cells from cluster c09 (fixed in release 1.6,
  run r43), the one with the least wire to all the drivers, about 700 um
  from the detector's code register and past the plan's 320 um reach.
  Sign-off's slack still held, but the reliability flops drove 0.16 pF at
  1.0 ns of slew and their paths lost up to 0.66 ns, and the read path through the new multiplexer has
  +1.283 ns against +1.905 ns on the base (review row M1). Cluster c11,
  within 80 um of those flops, would have kept the wires short.
- The router moved one neighbouring net (`_10919_`) beside the change, so
  the bound on rerouted nets allows one neighbour for each new net (30).
  Sign-off counts 24 rerouted nets where the two DEFs differ in 23, and the
  24th could not be traced (review row M7).
- Two of the wanted bench cases can't be made as asked: a STATUS read in
  the first cycle after a core reset, which the ring refuses, and
  threshold erasures in pass 1 alone (datasheet 17.4).
- The base's SRAM clock pins arrive 0.17 ns ahead of the registers' mean,
  against 0.35 ns in the build, since the trunk repair runs after the SRAM
  branch is aligned. Setup and hold at the SRAMs pass.
- The ECO's power (18.91 mW) comes from its own testbench's activity,
  which differs from the base's.
- The assertion `a_pass_start_quiet` fires, without harm, on a core reset
  shorter than 3 cycles, below the minimum of datasheet 11.2.
- `make fill-timing-annotation-bad` and `make spare-report-bad` show their
  checks failing, but `make signoff` does not run them.
- One control mutant survives in `rre_control`, and branch coverage stays
  at 95.1% (datasheet 15.5).
- Carried over from release 1.4: 61 inputs without a diode inside, and the
  open clock slew of releases 1.1 and 1.2.

## Release 1.4: the low-power build

Release 1.4 adds a low-power build of release 1.2 at 118 MHz (datasheet
section 15, integration notes section 15). It runs release 1.2's function,
testbench, cases and model at 8.47 ns, laid out afresh in release 1.2's
die, pins and TopMetal1 straps, which `signoff/rre_lp.toml` holds by a
`[frozen]` table. Two patches of its own go on top of release 1.2's RTL in
a copy (`make lp-sources`): `lp/rtl.patch` gives nine banks that load in
few cycles a clock gate of their own, and `lp/vectors.patch` reads the
canceller's and equalizer's update vectors from longer delay lines in
place of copying them down the pipeline. Its layout settings
(`lp/config.mk`) aim the clock tree at 130 ps at the registers and repair
its trunks to the 150 ps limit. Releases 1.1, 1.2 and 1.3 are unchanged.

![Routed layout of the low-power build](doc/layout_lp.png)

The picture shows the build's layout without its metal fill, drawn by
`make lp-layout-image` from its layout with the line through the halves
and its slope held (run r56, sources of commit 73a792b).

Release 1.4 is commit 3a1fe7a. One `make signoff` from a fresh clone of
it, with an empty build folder and home, rebuilt release 1.1, the ECO of
release 1.2, the 133 MHz grade and the low-power build, gave SIGNOFF PASS
for `signoff/rre.toml` (31 checks), `signoff/rre_eco1.toml` (32),
`signoff/rre_133.toml` (32) and `signoff/rre_lp.toml` (32), and every own
script passed on the four layouts, with the clock slew of releases 1.1 and
1.2 open at its listed figures (run r37, 120 minutes). Releases 1.1, 1.2
and 1.3 came out byte-identical to run r31, and the build to run r36. The
release run `signoff run signoff/rre_lp.toml --release` gave SIGNOFF PASS
with nothing open (run r38).

The table gives the build's targets against its measured results beside
release 1.2's. Release 1.2's figures come from runs r23 and r33, the
build's from run r36 (sign-off with `--record` and `make lp-own-checks` on
the layout of commit dd924bf).

| Target | Specification | Release 1.2 (r23) | Low-power build (r36) |
|---|---|---|---|
| Power, workload, typical | at most 21.5 mW | 25.26 mW | 19.29 mW |
| Setup, slow corner, 5% OCV, extracted | met at 8.47 ns; shift at 50 ns | +0.462 ns | +1.014 ns; shift +26.84 ns |
| Hold, slow and fast corners | met in both modes | +0.234 ns, +0.061 ns | +0.288 ns, +0.076 ns (`func`); +0.334 ns, +0.089 ns (`shift`) |
| Port budgets | 5.5, 3.8, 4.2 ns | met | met; port register skew 39 ps |
| Adaptation latency, RTL and final netlist | at most 10 cycles | 9 and 10 | 9 and 10 |
| Loop accumulate, one cycle | phase loop and every coefficient accumulate | phase loop +0.819 ns, canceller +1.127, equalizer +1.110, t0 +1.511 | phase loop +1.180 ns, canceller +1.020, equalizer +1.104, t0 +1.531 |
| Throughput, framing | at most 4,200 cycles a pass; 0 shifts | 4,170; 0 | 4,170; 0 |
| Outline, pins, pin order, TopMetal1 | release 1.2's | - | frozen check 4 of 4; LEF equal but for antenna figures |
| Cells | at most 49,000 | 26,071 after synthesis | 26,320 after synthesis, 2,875 registers, 30,237 placed |
| Static IR drop, workload | 3% per rail | 0.064% VDD, 0.040% VSS | 0.052% VDD, 0.034% VSS |
| Clock slew, every tree pin | 150 ps, both corners and modes | 168.9 ps slow (79 pins over, open), 100.9 ps fast | 130.4 ps slow, 67.9 ps fast |
| Clock skew and insertion, slow | reported | 0.179 ns, 1.45 ns | 0.119 ns, 1.31 ns |
| Scan | 8 chains, `core_clk` chains within one flop | 465 to 557 flops, 621 shift cycles | 400 or 401 flops, 465 shift cycles; every new gate opened by `scan_en` |
| DRC, LVS, antennas | clean | clean | clean |
| Density, kit's deck after fill | within limits | least window 26.4% (Metal2) | least window 27.5% (Metal2) |
| Filled layout timing | met | setup +0.365 ns, hold +0.054 ns | setup +0.874 ns, hold +0.094 ns |
| Mutants, coverage | 85% of 30, 70% of 20; 90% | 30/30, 19/20; 99.1%, 97.2% | 30/30, 19/20; 99.1%, 95.1% |

The power by group, as sign-off measures it on the workload (runs r33 and
r36), and what took it there:

| Group | Release 1.2 | Build | Change |
|---|---|---|---|
| registers | 14.16 mW | 10.07 mW | -4.09 mW |
| clock tree buffers and inverters | 5.62 mW | 3.86 mW | -1.76 mW |
| clock gates | 0.13 mW | 0.15 mW | +0.02 mW |
| logic | 3.61 mW | 3.50 mW | -0.11 mW |
| other buffers, inverters and delay cells | 1.10 mW | 1.06 mW | -0.04 mW |
| SRAMs | 0.60 mW | 0.60 mW | 0 |
| total | 25.26 mW | 19.29 mW | -5.97 mW |

- The nine new clock gates (run r34) took the first layout from 25.26 to
  23.57 mW: the configuration, the window snapshot, the pass-1 sums, the
  ring's read data, the replay's pass state, the capture read state and
  the output counters no longer clock in every cycle. The first layout
  was also a fresh one, not an ECO.
- The tree aimed at 130 ps at the registers, with its trunks repaired to
  115 ps, took it to 22.68 mW (run r34, ten trials).
- The update vectors read from the delay lines took it to 19.29 mW (run
  r35): 548 fewer flops, with their data and their share of the tree.

The run records are in `runs/`: r33 (where release 1.2's power goes), r34
(gates and tree trials), r35 (update vectors), r36 (recorded sign-off),
r37 (the clean `make signoff` of all four) and r38 (the release run).

### Open items of the build

- Its inputs without a diode inside rise from 55 to 61, the eight scan
  inputs among them, since each drives a buffer at its pin.
- The proof of the update vectors holds the configuration constant and
  takes the spacing of pass starts as an assumption, which the assertion
  `a_pass_start_quiet` checks in every bench run; control itself is not
  proved to keep it. The equivalence checker cannot relate the two
  structures (`tools/README.rst`).
- One control mutant survives in `rre_control`, as in release 1.2.
- Carried over from release 1.2: the open items below, but for the clock
  slew, which the build meets.

## Release 1.3: the 133 MHz grade

Release 1.3 adds a 133 MHz grade of release 1.2 (datasheet section 14,
integration notes section 14). It runs release 1.2's RTL, testbench, cases
and model at 7.5 ns, synthesized and laid out afresh in release 1.2's die,
pins and TopMetal1 straps, which its sign-off configuration
`signoff/rre_133.toml` holds by a `[frozen]` table against release 1.2's
final layout. The grade changes no RTL. Its flow is release 1.1's with the
settings of `g133/config.mk`: a clock tree built for 150 ps at every tree
pin (runs r27, r28) and buffers at the scan inputs (r29). Releases 1.1 and
1.2 are unchanged and rebuild as before, because the constraints give each
port its share of the period rounded to 0.1 ns, which at 8.47 ns are the
budgets of release 1.1.

Release 1.3 is commit acdec77. One `make signoff` from a fresh clone of
it, with an empty build folder and home, rebuilt release 1.1, the ECO of
release 1.2 and the grade, gave SIGNOFF PASS for `signoff/rre.toml` (31
checks), `signoff/rre_eco1.toml` (32) and `signoff/rre_133.toml` (32),
and every own script passed on the three layouts (run r31, 82 minutes).
Releases 1.1 and 1.2 came out byte-identical to run r24. The release run
`signoff run signoff/rre_133.toml --release` gave SIGNOFF PASS with
nothing open (run r32). The table gives the grade's targets against its
measured results beside release 1.2's. Release 1.2's figures come from
run r23 and the grade's from run r30 (sign-off, own scripts and
`scripts/path_classes.tcl` on the layout of commit f38da2b, which r31
rebuilt byte for byte from acdec77).

| Target | Specification | Release 1.2 (r23) | Grade (r30) |
|---|---|---|---|
| Setup, slow corner, 5% OCV, extracted | met at the period | +0.462 ns at 8.47 ns | +0.416 ns at 7.5 ns; shift +26.88 ns at 50 ns |
| Hold, slow and fast corners, both modes | met | +0.234 ns, +0.061 ns | +0.146 ns, +0.066 ns (`func`); +0.295 ns, +0.087 ns (`shift`) |
| Port budgets | 65, 45, 50% of the period | 5.5, 3.8, 4.2 ns | 4.9, 3.4, 3.8 ns; port register skew 47 ps (limit 500) |
| Capture flops from the west pins | 35% of the period | 2.97 ns window | +1.407 ns of 2.6 ns |
| Adaptation latency, RTL and final netlist | at most 10 cycles | 9 and 10 | 9 and 10 |
| Loop accumulate, one cycle | phase loop and every coefficient accumulate | phase loop +0.819 ns, canceller +1.127, equalizer +1.110, t0 +1.511 | phase loop +0.627 ns, canceller +0.524, equalizer +0.507, t0 +0.894 |
| Throughput | at most 4,200 cycles a pass | 4,170 | 4,170 (bench at 7.5 ns) |
| Framing | every pass as pass 1 | 0 shifts | 0 shifts |
| Outline, pins, pin order, TopMetal1 | release 1.2's | - | frozen check 4 of 4; LEF equal but for antenna figures |
| Cells | at most 49,000 | 26,071 after synthesis | 26,394 after synthesis, 30,592 placed |
| Static IR drop, workload | 3% per rail | 0.064% VDD, 0.040% VSS | 0.056% VDD, 0.040% VSS |
| Power, workload | reported | 25.26 mW at 118 MHz | 29.64 mW at 133 MHz |
| Clock slew, every tree pin | 150 ps, both corners and modes | 104 ps at a register (typical); 168.9 ps slow with 79 pins over 150 ps (open), 100.9 ps fast | 129.5 ps slow, 68.3 ps fast |
| Clock skew and insertion, slow | reported | 0.179 ns, 1.45 ns | 0.169 ns, 1.43 ns |
| Scan | 8 chains, `core_clk` chains within one flop | 465 to 557 flops, 621 shift cycles | 478 or 479 flops, 543 shift cycles |
| DRC, LVS, antennas | clean | clean | clean |
| Density, kit's deck after fill | within limits | least window 26.4% (Metal2) | least window 26.1% (Metal2) |
| Filled layout timing | met | setup +0.365 ns, hold +0.054 ns | setup +0.301 ns, hold +0.084 ns |
| Mutants, coverage | 85% of 30, 70% of 20; 90% | 30/30, 19/20; 99.1%, 97.2% | 30/30, 19/20; 99.1%, 97.2% |

At the first placement at 7.5 ns the record and result reads and the
canceller accumulates failed by up to 0.30 ns with ideal clocks, and
release 1.1's SRAM branch and post-tree repair closed them (run r26). No
class of path needed an RTL change. The run records are in `runs/`: r26
(first layout, paths by class), r27 (first sign-off, clock slew), r28
(clock tree), r29 (scan inputs), r30 (recorded sign-off), r31 (the clean
`make signoff`) and r32 (the release run).

### Open items of the grade

- The grade's tree raises the clock power of the workload from 5.75 to
  7.77 mW, with sg13g2_buf_8 as its smallest cell.
- Its inputs without a diode inside rise from 55 to 63, the eight scan
  inputs among them, since each drives a buffer at its pin (integration
  notes sections 10 and 14.2).
- The port budgets of the grade are rounded up to 0.1 ns, 25 to 50 ps above
  the shares that the specification's limits give.
- Carried over from release 1.2: the open items below.

## Release 1.2

Release 1.2 is commit 9545537. It keeps the frozen RTL of release 1.1 and
changes one behavior as an engineering change: pass 1 of a retry keeps the
straight line that its phase follows, and every later pass starts on it
with the slope held, so that every pass is framed as pass 1 (datasheet
section 5.7, design review V5 and T1 to T8). The change is a patch in
`eco/`, applied to a copy of the sources, and a scripted stage on release
1.1's routed, filled database (`make eco`), signed off with
`signoff/rre_eco1.toml` (runs r23 to r25). Release 1.1 was commit 6acecf5
(runs r19 and r20), release 1.0 commit 6ad3d78 (r14 and r15).

Open, each with its figure:

- The held-out sweep of the model still counts 1 of 160 retries as
  changed: pass 1 itself slips a cycle after its keep span at +1/286, and
  the later passes keep pass 1's earlier framing (r22).
- Windows under 497 bits keep nothing, and their later passes restart as
  pass 1 did, which still changed framing in 2 of 48 retries at 300 bits.
- Beyond the lock range (1/273 to 1/250) the written pass of release 1.2
  made more errors after output 1,024 than release 1.1's (1,681 against
  1,423 in 192 retries), although it changed framing less often (r22).
- No bench case reaches the slip bound of 63 skips (V4): the longest bench
  pass has 42 skips and 4,170 cycles.
- The kept integral's saturation is not reached by any case, and kept lines
  exactly on the wrap thresholds were not found.
- The ECO's stage never exercised its repair on the routed layout or its
  antenna repair, and the router moved about 500 neighbour nets. Scan chain
  5 of release 1.2 holds the 91 new flops (621 shift cycles); the grade's
  chains are balanced (E1).
- The slew at every clock tree pin, to which the 133 MHz grade set a
  limit of 150 ps (datasheet section 14.5), is over that limit at the slow
  corner with the fill and maximum RC, in both modes. 79 pins of release
  1.2 lie at 150.3 to 168.9 ps, among them the 56 register clock pins of the
  seven leaves that took 20 of the change's registers, and 15 pins of
  release 1.1 at 150.3 to 163.7 ps. The fast corner keeps 100.9 and
  99.3 ps at most. `signoff/clock_slew_open_rre_eco1.tsv` and
  `signoff/clock_slew_open_rre.tsv` list every such pin with its figure,
  and the own checks fail if one gets worse or another pin passes the limit.
- Carried over from release 1.1: the sign-off command's extraction does
  not read the metal fill (`make fill-timing` stands in), its density
  option is off (r21), the static drop is computed with every TopMetal1
  pin as an ideal source, one control mutant survives (`passes_left`
  after the last pass, which no port can show), and the integration trial
  routes straight wires and places no antenna diode.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks of both releases (release 1.2's on the patched copy that
`make eco-cases` writes into `build/eco/src`), synthesis, the layout flow through detailed placement with its checks
(`make layout-check`, and `make layout-check-bad`, which must see the check
fail on bad inputs), the equivalence of the placed scan netlist to the RTL,
`signoff run --early` on the placed DEF and `scripts/measure_latency`. It
then runs the same for the 133 MHz grade (`make g133-ci`): lock, design,
bench at 7.5 ns, mutants and coverage with `signoff/rre_133.toml`, the
grade's synthesis and layout through detailed placement with the layout
checks, the equivalence of its placed netlist and `signoff run --early` on
its placed DEF. Last it runs the same for the low-power build
(`make lp-ci`) with `signoff/rre_lp.toml` on the build's patched copy,
the lock, design, bench, mutant and coverage checks of the ERASED change's
patched RTL (`make eco2-ci`), and the base's flow through detailed
placement with its layout checks, the spare report on the placed
database, the equivalence of its placed netlist and `signoff run --early`
(`make spare-ci`), and last the compact derivative's flow through
detailed placement with its layout check, which holds the die, width to
height, starting utilization, row density, pins, macros and chains, the
check's bad inputs and the floorplan bounds' (`make
compact-floorplan-bad`), the spare report on the placed database, the
equivalence of its placed netlist and `signoff run --early`
(`make compact-ci`). It passed in 15.9 minutes on a clean clone of
commit 391effa, with an empty home; later commits change only the
README.

`make signoff` rebuilds everything from a clean checkout and signs off the
seven configurations: release 1.1 (`signoff/rre.toml`), the ECO of
release 1.2 (`signoff/rre_eco1.toml`), the 133 MHz grade
(`signoff/rre_133.toml`), the low-power build (`signoff/rre_lp.toml`), the
spare-cell base (`signoff/rre_spare.toml`), the metal ECO on the base
(`signoff/rre_eco2.toml`) and the compact derivative
(`signoff/rre_compact.toml`).

It runs in two parts. The first, `make signoff-layouts`, builds one step
at a time what several configurations read and every final layout: the
syntheses, the patched sources and cases of each change, release 1.1's
layout (`make final`), the ECO of release 1.2 (`make eco`), whose final
DEF the `[frozen]` tables of the grade, the low-power build and the base
read, and the layouts of the other five (`make g133-final`, `lp-final`,
`spare-final`, `eco2-final`, `compact-final`). Every layout runs on its
pinned 8 threads, at which it repeats byte for byte.

The second part signs off the configurations side by side, three at a time
and longest first. Each builds its views, runs the whole sign-off run on 4
threads and then its own scripts (`make own-checks`, `eco-own-checks`,
`g133-own-checks`, `lp-own-checks`, `spare-own-checks`, `eco2-own-checks`,
`compact-own-checks`), in folders of its own. The own scripts are scan
shift through every chain, four-state on the RTL and the netlist, latency
on the RTL and the final netlist, loop slack, clock report at both
corners, clock slew at every tree pin at both corners and modes, pin map,
TopMetal2, decap capacitance, the view check with its integration trial,
timing of the filled layout and the kit's density deck, and for each
configuration its own: the proof of the patched netlist (release 1.2), the
LEF against release 1.2's (grade, build, base, ECO), the clock gate and
update vector proofs (build), the spare report and spacing proof (base),
the spare report of the used spares (ECO), and the layout check and spare
report (derivative). A failed sign-off run does not stop the own scripts,
and no configuration stops another. No more than three run at once,
because a sign-off run on 4 threads holds 9 to 11 GB and up to 14.5 GB in
its DRC.

Each configuration writes its log to `build/signoff_logs/NAME.log`, the
exit status of each step to `NAME.steps` and its result to `NAME.status`,
where NAME is one of `rre`, `eco1`, `g133`, `lp`, `spare`, `eco2` and
`compact`. A line with its time, its sign-off verdict and any failed step
is printed as it ends. The target then fails with the names of the
configurations that failed. `make signoff-branch-NAME` repeats one
configuration's second part after `make signoff-layouts`. The clean run of
release 1.6 (run r47) took 113 minutes: 17 for the first part and 96 for
the second.

The build folder `build/` should be a link to a folder outside the
checkout, such as one under `/var/cache`. Single steps are `make synth`,
`make place`, `make final`, `make views`, `make eq`, `make early`,
`make bench`, `make own-checks`, `make density`, `make fill-timing` and
`make layout-image`. The checks that must fail on bad inputs are
`make layout-check-bad`, `make views-check-bad`, `make pin-map-bad`,
`make clock-slew-open-bad`, `make density-bad` and `make fill-timing-bad`,
and for the grade
`make g133-layout-check-bad`, `make g133-clock-slew-bad` and
`make g133-lef-check-bad`, and for the low-power build
`make lp-layout-check-bad`, `make lp-enable-proof-bad`, `make lp-vector-proof-bad`,
`make lp-pass-quiet-bad`, `make lp-placed-power-bad` and
`make power-profile-bad`, and for release 1.5 `make spare-report-bad`,
`make spacing-proof-bad`, `make eco2-bench-bad` and
`make fill-timing-annotation-bad`, and for release 1.6
`make compact-layout-check-bad`, `make compact-floorplan-bad`,
`make compact-views-check-bad` and `make eco2-reach-bad`. The
derivative's targets have the prefix `compact-` and work in
`build/compact`. `scripts/congestion_map.py GUIDE DEF --lef LEF ...` maps
a global route's guide demand over the track supply. The base's targets have the prefix
`spare-` and work in `build/spare`, the change's the prefix `eco2-` and
work in `build/eco2`. Every layout and view target of the grade has
the prefix `g133-` and works in `build/g133`, and those of the build have
the prefix `lp-` and work in `build/lp`. `make power-profile` splits a
sign-off run's workload power by group, unit, register bank, tree level
and clock gate (`POWER_RUN`, `POWER_REGISTERS`, `POWER_LAYOUT`), and
`make lp-placed-power` gives the workload's power on the build's layout
after the clock tree, before routing, which reads about 15% under
sign-off's and serves to compare layouts.
`scripts/path_classes.tcl` reports the worst setup path of each class of
path on any stage's DEF (`CHECK_DESIGN`, `CHECK_SPEF`, `CORE_PERIOD`).
`python3 model/gen_cases.py` regenerates the test cases in `tests/cases`
from the reference model, and `python3 model/lock_range.py` measures the
timing loop's lock range. `scripts/framing_sweep.py MODEL_DIR` counts the
retries whose later passes are framed otherwise than pass 1, on `model/`
or on the patched model in `build/eco/src/model`, and `--sweep random`,
`--sweep random_short`, `--sweep random_tiny` and `--sweep random_mini`
frame every pass block by block over windows at random places
(`random_held`, `random_short_held` and `random_tiny_held` on held-out
seeds, `--taps` for 2 to 4 canceller taps). An edited copy of
`rtl/`, `model/` and `tb/` becomes the patches of `eco/` with
`scripts/eco_patch EDIT_DIR`, and `scripts/eco_frozen.py` writes the
`[frozen]` table of `signoff/rre_eco1_frozen.toml` from the ECO's reports.
`make eco-layout-image` draws the ECO's layout into `doc/layout.png`.

## Views

`make eco-views` writes the hand-off views of release 1.2 from the ECO's
layout into `build/eco/views/`, and `make views` those of release 1.1 into
`build/views/`. The LEF and the two Liberty files of each are kept in
`views/eco1/` and `views/`, and each sign-off configuration compares its
own with each new build. The LEF is the same in both releases.
`make g133-views` writes the 133 MHz grade's views into
`build/g133/views/`, kept in `views/g133/`. Its LEF equals release 1.2's
but for the pins' antenna figures, and its Liberty files time the block at
7.5 ns. The low-power build, the base and the ECO keep theirs in
`views/lp/`, `views/spare/` and `views/eco2/`. `make compact-views` writes
the compact derivative's views into `build/compact/views/`, kept in
`views/compact/`, with its own outline, pin map and straps (integration
notes section 17), and its GDS holds the Activ fill.

| File | View |
|---|---|
| `rre.gds` | merged layout with the five SRAMs and the metal fill |
| `rre.lef` | abstract: pins with antenna figures, TopMetal1 supply straps, obstructions on Metal1 to TopMetal1 with a cut-out around each pin |
| `rre_slow.lib`, `rre_fast.lib` | timing models, slow (1.08 V, 125 C, max RC) and fast (1.32 V, -40 C, min RC), `func` mode |
| `rre.v`, `rre_pg.v` | final netlist, without and with supply ports |
| `rre_slow.spef`, `rre_fast.spef` | parasitics at maximum and minimum RC, metal fill included, each corner's values in 1 PF |
| `rre_func.sdc`, `rre_shift.sdc` | constraints of each mode, readable without the sign-off install |

`doc/integration.rst` gives the pin map, supplies, clocks, port budgets,
resets, test, antennas and power for chip integration.

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design against the specification's limits in `signoff/*.limits.toml`, one
file for each configuration; only its SIGNOFF PASS counts as signed off. It also needs the IHP SG13G2 kit under `$PDK_ROOT`,
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys, KLayout,
ngspice, Verilator, Python 3 and GNU patch. Synthesis, place and route, simulation and
equivalence use the team's tools, which are named, with their versions and
the step each runs, in `tools/README.rst`; every call to them is in `tools/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | datasheet and specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, review findings, layout picture |
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file, held by the lock |
| `eco/` | release 1.2's change as patches to the RTL, model and testbench, its make rules, design file and rebuilt registers |
| `framing/` | the framing repair of release 1.7 as patches to release 1.2's RTL, model and testbench, and `rtl_lp.patch`, its form for the low-power build's RTL |
| `latefit/` | the late line fit of release 1.8 as patches on top of `framing/`, and `rtl_lp.patch`, its form for the low-power build's RTL |
| `halffit/` | the line through the halves of release 1.9 as patches on top of `latefit/`, and `rtl_lp.patch`, its form for the low-power build's RTL |
| `framerule/` | the framing rule checked block by block, as patches to the model's case generator and the testbench on top of `halffit/` |
| `g133/` | the 133 MHz grade's make rules, layout settings and design file |
| `lp/`, `spare/`, `eco2/` | the low-power build's, the spare-cell base's and the ERASED change's make rules, settings and patches |
| `compact/` | the compact derivative's make rules, settings, floorplan script, fill rules and Activ fill |
| `model/` | bit-exact reference model, channel generator, case generator, lock range |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases, latency bench, integration trial top, bad inputs of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes of both grades |
| `flow/` | floorplan, power grid, scan, placement, decap, ECO, metal fill and view settings and scripts |
| `scripts/` | own checks, view scripts, path classes, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `views/` | committed LEF and Liberty views, release 1.2's in `views/eco1/`, the grade's in `views/g133/`, and those of the build, the base, the ECO and the derivative in `views/lp/`, `views/spare/`, `views/eco2/` and `views/compact/` |
| `runs/` | run table and run records |
| `tools/` | synthesis script, tool layer of the Makefile, tool notes |
