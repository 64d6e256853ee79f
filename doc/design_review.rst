.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

=========================
Unzha-RRE design review
=========================

1. Findings
===========

The plan was reviewed against the requirements by reviewers who had no part
in it. They worked concrete cases through it and reported only faults that
they could show. A second reading of the plan added cases S1 to S4, and the first
measurement of the RTL added S5. A review of the layout and of the loop's
gains added L1 to L4. A reviewer with no part in the design, given only the
requirements and the specification, then worked cases through S5 and the
new loop gains of L1 and reported V1 to V7. A review of release 1.0 and of
its hand-off views added H1 to H3. The change of release 1.2, which keeps
pass 1's timing for the later passes, was reviewed by a reviewer with no
part in it, given only the requirements and the changed sections of the
datasheet, who reported T1 to T8. A reading of release 1.2 for the 133 MHz
grade added E1 to E3, which the grade answers without a change of the RTL
or of the architecture. A reading of release 1.3 added F1 and F2. The
low-power build's clock gates were reviewed by a reviewer with no part in
them, given the requirements, the changed sections of the datasheet and
the patch, who hunted the faults that gating brings and found none (G1 to
G5 give what was hunted and what covers it). Its update vectors were
reviewed the same way by another, who reported P1 to P3. A reading of
release 1.4 added Q1 and Q2. The metal change of release 1.5, which wires
the ERASED flag from the spare cells of the base, was reviewed by a
reviewer with no part in it, given the requirements, datasheet sections 16
and 17, the patches, the ECO script and the change's reports and layouts,
who hunted the faults that a metal change brings (M1 to M12). The first
layout of the change failed DRC on kept fill too close to the new wires
(M6), and both it and the signed-off layout had one neighbouring net moved
by the router (M7). The compact derivative's floorplan was reviewed before
its first placement by a reviewer with no part in it, given the
requirements, datasheet section 18 with the sections it builds on, the
floorplan scripts and settings and the floorplan database, who hunted the
faults of a denser floorplan (C1 to C8). The framing repair, which fits
pass 1's line over blocks that grow with the pass and keeps the later of
two straight lines, was reviewed by a reviewer with no part in it, given
only the requirements and the datasheet, who reported K1 to K8. The late
line fit of release 1.8, which fits pass 1's line at every block and keeps
the latest straight one, added N1 to N6 from its measurements, the line
through the halves of release 1.9 added N7 to N15 from its own, and the
framing rule checked block by block added N16 and N17. The table
gives each failing case, its severity, the fix or the reason for none, and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered stall holds the canceller in the cycle after a wrap, so a
       sample already in the product register reaches its sum one cycle late
       and its update lands in cycle 11, at every stall.
     - high
     - The stall is made only at the replay unpack as a slot without a sample
       (plan 2.2). No sample that has left the record output registers waits.
       The accumulators are not behind the stall gates.
     - Latency measurement over passes with stalls and skips
       (``scripts/measure_latency``), RTL and gate level.
   * - R2
     - A full window at +1/128 gives 4,128 bits (516 words) and overwrites
       words 0 to 3 of the output record while the decoder holds
       ``out_ready`` low.
     - high
     - A pass ends after exactly ``seq_window_len`` bits. Slots continue past
       the window and bits past sample 4,095 are erasures. Windows past
       4,096 are refused.
     - Runs ``full_p128`` and ``full_m128`` (``out_ready`` low through the last
       pass, then case ``end_skip``).
   * - R3
     - With the integral saturated, the proportional term still tracks the
       offset, so an offset of 1/60 gives about 69 stalls. Dither at the wrap
       point alternates stalls and skips.
     - high
     - The whole phase step saturates at 1/128, and the wrap has 1/8 of
       hysteresis on each side (plan 5.4 and 5.5). At most 33 slips a pass.
     - Runs ``offset_p64``, ``offset_m64`` and ``wrap``, each with its pass
       length.
   * - R4
     - A ring write taken while the core is in reset runs after the reset
       ends. A short core reset can clear an acknowledge that the ring never
       saw, so the command runs twice.
     - high
     - The core's reset state crosses into ``ring_clk``, the ring refuses
       updates while it sees the core in reset, and ``core_rst_n`` lasts at
       least four ring periods (plan 11.2).
     - Run ``ring_resets`` (core reset in each cycle of a ring write and a
       ring read, access in the first cycle after the reset).
   * - R5
     - In the cycles after a core reset ``seq_busy`` reads 0 while the core is
       still in reset, so a ``seq_start`` or a ``cap_first`` pair is lost.
     - medium
     - ``seq_busy`` is high until the core's reset is released. After a reset
       capture writes only from a pair with ``cap_first``.
     - Run ``resets``.
   * - R6
     - The last capture word reaches the record in the edge that the first
       replay read wants when ``seq_start`` comes in the cycle of the last
       pair.
     - medium
     - Capture is refused from the cycle in which ``seq_start`` is taken, and
       earlier pairs are written before the first replay read (interface
       2.2 and 7).
     - Run ``race`` (``seq_start`` in the cycle of the last pair and the three
       after, replayed samples checked against the model).
   * - R7
     - The canceller update pairs the error with the newest neighbor samples,
       while the cursor lies about four samples later, so the update can take
       the wrong sign.
     - medium
     - The update vector is the neighbor sample five places behind each tap
       (plan 4.2), in the update path only.
     - Run ``crosstalk`` (one neighbor alone, coefficients against the
       model).
   * - R8
     - Sizing the outline before the scan swap starts placement at about
       54.5% instead of 53%.
     - medium
     - Starting utilization counts the netlist as first placed, with scan
       flops.
     - Floorplan check in CI (``scripts/check_layout``), 53% plus or minus
       0.5.
   * - R9
     - Choosing ``CANCEL_TAPS`` by the cell estimate may read as logic added to
       reach a size.
     - medium, not adopted
     - The requirements accept 2 to 4 taps, and each tap cancels crosstalk
       over one more sample, so every value serves the function.
     - Run record of the first synthesis, with the counts at 3 taps and at
       the value set.
   * - S1
     - Sign-error LMS on both the equalizer and a fully adapted target lowers
       the sum of their squared norms on every sample, so both shrink toward
       zero over the passes and good bits fall below the erasure threshold.
     - high
     - t1 is a configured constant that sets the gain, and only t0 adapts
       (plan 7.2).
     - Run ``norm`` (four noisy passes, coefficient norm checked).
   * - S2
     - A read that starts during a retry loses its ``cap_first`` pair to the
       refusal, and its later pairs would be written from sample 0 without a
       flag.
     - high
     - The ``cap_first`` rule holds after every refusal, not only after a
       reset, and capture reopens in the cycle after ``seq_done`` (interface
       2.2).
     - Run ``refusals``.
   * - S3
     - A reset of one domain clears the command or read data of a transfer
       whose request or acknowledge the other domain has already sampled, so
       a wrong register can be written or zeros read as valid.
     - high
     - The command and read-data holding registers have no reset and load
       only when a transfer starts (plan 11.2, interface 5.2).
     - Run ``ring_resets``.
   * - S4
     - A sample that arrives on a skip first enters an output one cycle
       later, so with the registered error sign in cycle 9 its update lands
       in cycle 11.
     - high
     - Cycle 9 accumulates directly: each accumulator forms plus and minus
       its step and the error sign registered after cycle 8 selects (plan
       2.4). Sample slots take 9 cycles and skips 10.
     - Latency measurement, reporting sample and skip slots apart.
   * - S5
     - The canceller delayed the target by one sample to make tap 1 its
       cursor, so a target sample entered an output only with the sample
       that the next slot took: 10 cycles on a sample slot, and 11 when a
       skip or a stall came next. The adaptation latency measurement showed
       it on the first RTL.
     - high
     - The neighbor reads run one sample ahead of the target, which is used
       in the slot that brings it (plan 4.1 and 10).
     - Latency measurement and the testbench. The change had its own review,
       cases V1 to V7.
   * - L1
     - The timing loop had no stated lock range, and its reset TIMING of
       0x0090 locked only on small offsets: on the nominal channel, after
       output 1,024 of the first pass, the worst of eight starting phases
       reads a bit error rate of 0.057 at +1/1000, 0.14 at +1/333 and 0.43
       at +1/200.
       Every offset run of the bench was unlocked, so the bound of 33 slips
       rested on the construction alone.
     - high
     - The datasheet states a lock criterion and the range it gives (plan
       5.6). The reset TIMING is 0x0021 (kp 1, ki 2), which locks from
       -1/286 to +1/286. The old value does not lock at +1/1000.
     - Run record r10 and ``model/lock_range.py --expect 286``. Cases
       ``lock_p286`` and ``lock_m286`` in runs ``offset_p64`` and
       ``offset_m64``, locked, 15 slips a pass.
   * - L2
     - The architecture change of S5 had had no review of its own, as later
       architecture changes need.
     - medium
     - S5 and the loop change of L1 were reviewed as the plan was, and the
       cases below (V1 to V7) were entered and worked.
     - Rows V1 to V7.
   * - L3
     - The block had no decoupling: decap cells broke the kit's M1.b rule in
       the fill step after routing, so the rows held plain fill only.
     - medium
     - Decap cells fill the free rows before detailed routing, so the router
       sees their plates (``flow/decap.tcl``). 64,025 cells give 2.19 nF.
     - Run record r11 (router DRC 0, Metal1 rules clean, timing and drop
       held) and the whole deck in the clean sign-off run.
   * - L4
     - The figures of the README and the run records came from a layout
       that the committed flow had built in steps, not in one run.
     - low
     - One ``make signoff`` from a clean checkout gives the figures. The
       first (r12) failed the rtl check on unpaired array flops, and the
       second (r14) gave SIGNOFF PASS with every own script passing.
     - Run records r12 and r14. The README, the run table and the
       integration notes take their figures from r14.
   * - V1
     - The neighbor sample at the window's first index is never read, so in
       passes 2 to 4 the first output is cancelled by tap 0 alone, and
       three taps and four update entries differ from the formula of plan
       4.1, where plan 9.1 named only one.
     - low
     - Plan 9.1 states the exact rule. The cursor term lost at the first
       sample is accepted.
     - Case ``settings`` (window at 517, three passes) and case
       ``crosstalk``, compared with the reference model bit for bit.
   * - V2
     - The plan did not say which register load issues the lockstep read.
       Issued at the neighbor load, target sample 8 would take word 2.
     - low
     - Plan 10 states that the read is issued as the target register loads,
       which is what the RTL does.
     - Every bench case at window starts 0, 100, 517, 3072 and those of the
       race cases, bit for bit against the model.
   * - V3
     - Plan 9.3 tied reads past the record to skips, but the 15 slots after
       the last bit read past it whenever the window ends above sample
       4,081.
     - low
     - Plan 9.3 is rewritten, and it states that reads stop after word 511.
     - Case ``end_skip`` (window 3072 to 4095, trailing erasures).
   * - V4
     - The step limit does not bound a pass at 33 slips: a phase that swings
       across both thresholds slips every 33 updates, up to 63 skips and 62
       stalls, a pass of 4,174 slots.
     - medium
     - Plans 5.5 and 9.2 give the bound of 63 skips and the longest pass of
       about 4,192 cycles, within the limit of 4,200.
     - Case ``slips_ki0`` in run ``full_p128``: a swinging timing gives 42
       skips and 43 stalls in a pass of 4,170 cycles. Open: the bound of 63
       needs a reversal at full step every 33 updates, which the loop does
       not follow.
   * - V5
     - Each pass restarts the phase with the integral carried, so a later
       pass can lock one sample away from the first and the written pass
       is framed one bit off.
     - medium
     - Release 1.2: pass 1 keeps the line of its excess phase and every
       later pass starts on it with the slope held (plan 5.7). The one-bit
       allowance is gone.
     - Framing group in run ``offset_m64`` (fails on release 1.1's RTL),
       sweeps of run record r22: 0 of 72 and 1 of 160 retries change, the
       one a pass 1 that slips a cycle itself.
   * - V6
     - The lock-range figure could not be reproduced from the text: the bit
       alignment, pooling, zero-offset reference, offsets and PHASE_INIT
       were not given, and the two documents quoted 0.073% and 0.05%.
     - medium
     - Plan 5.6 gives every rule, the skips and stalls apart, and what each
       error rate counts.
     - ``model/lock_range.py`` and run record r10.
   * - V7
     - The width table gave the integral 15 bits, while the sum before
       saturation needs 16 bits at ki 0 and 1.
     - low
     - The table gives the 14-bit register and the 19-bit sum of the RTL,
       which saturates without wrapping at every ki.
     - Cases ``slips_ki0``, ``rail_ki0`` and ``rail_ki1`` (runs
       ``full_p128`` and ``full_m128``): the integral on both rails at ki 0
       and 1, read back against the model.
   * - H1
     - The rtl check paired 1,347 array flops only through a renamed list,
       with 229 compare points on random cycles and 12 detector bits that
       never changed there, although nothing is retimed.
     - medium
     - The check passed at the frozen commit and failed from the TIMING
       reset change on, because synthesis and the check's RTL reader name
       array bits differently. Synthesis now uses the reader's names, and
       the list is gone.
     - Run record r17 (rtl check alone at each commit) and the clean run
       r19 (rtl check with 11,325 compare points and no list).
   * - H2
     - The SPEF files held nominal values under ``*C_UNIT 1.12 PF`` and
       ``0.88 PF``, so a timer that reads the unit as a power of ten times
       both corners at nominal RC without a warning.
     - low
     - Each file holds its corner's own values under ``*C_UNIT 1 PF``, and
       the view check reads them as written (integration notes 2.1).
     - ``make views-check`` (unit, net totals and sums against the nominal
       extraction) and ``make views-check-bad`` (both old-style files are
       refused), runs r18 and r19.
   * - H3
     - No top had used the abstract, and its obstruction covered every pin
       and supply strap on its own layer. In a trial top the router reached
       every pin without a marker, but every wire ended inside the
       obstruction and every TopVia2 pad lay on it, so the top's wiring
       broke the abstract as written.
     - high
     - The obstruction has a cut-out of 0.255 um around each signal pin and
       1.64 um around each strap, on the pin's own layer only (integration
       notes 2.1).
     - Integration trial in ``make views-check``: a top routes all 112
       ports and feeds every strap from TopMetal2 with TM2.bR kept, and it
       fails on a LEF with one pin covered (runs r18 and r19).
   * - T1
     - A line fitted over updates 256 to 767 in which pass 1 slips a cycle
       or still acquires (a slip back at update 400 at +1/286) gives a kept
       line one to two samples off any framing of pass 1 and a held step
       of 5 where 57 is needed.
     - high
     - Three blocks, and the line through the outer means is kept only
       where the middle mean lies within an eighth of a sample of it (K2).
       Otherwise every later pass restarts as pass 1 (plan 5.7). The
       blocks now grow with the pass (K1).
     - Cases ``keep_bent`` (bend 557,353, nothing kept) and ``keep_high``
       (bend 519,338, kept) in run ``full_m128``.
   * - T2
     - Windows too short for the keep span (then 1 to 752 bits) kept
       nothing and fell back to release 1.1, carried integral included.
     - high
     - The span ends at update 511, so windows from 497 bits keep. A
       retry that keeps nothing restarts every later pass exactly as pass
       1, with the integral at 0. Open: a window under 497 bits can still
       change framing (2 of 48 retries at 300 bits, 32 of 192 short
       retries in release 1.1).
     - Cases ``keep_496`` and ``keep_497``, and the short sweep of run
       record r22.
   * - T3
     - The held integral was the floored slope, so a slope of -0.01 a
       step held a step of -1, a quarter sample of drift a pass that the
       proportional term had to take up.
     - medium
     - KS carries 32 more, so its step is the slope rounded half up.
     - Every kept case compares the integral readback with the model.
   * - T4
     - The width table gave no width before the saturation of the kept
       line and integral, where 17 and 14 bits wrap (a line of 97,011
       taken as -34,061).
     - medium
     - The table gives the widths before saturation (28, 26 and 27 bits
       for the line, slope and bend).
     - Cases ``keep_low`` and ``keep_high`` (line saturated at -18,432 and
       34,816).
   * - T5
     - Plan 5.7 stated the framing rule without the conditions that its
       own later paragraphs made.
     - low
     - The first paragraph of plan 5.7 states the conditions.
     - Text only.
   * - T6
     - W, E and L named both new quantities and the interpolator window,
       error candidates and levels.
     - low
     - The new quantities are NW, XP, KL and KS.
     - Text only.
   * - T7
     - Plan 5.5 promised 33 updates between slips, which a start slip next
       to an early wrap breaks, and plan 5.7 cited a 127-update spacing
       that plan 5.5 did not give.
     - low
     - Plan 5.5 gives 128 updates between slips the same way, and plan
       5.7 names the start slip as the only exception.
     - Cases ``start_skip`` and ``start_stall`` in run ``wrap``.
   * - T8
     - Plan 9.3 tied reads past the record to the window's end alone, but
       a start stall takes one sample fewer.
     - low
     - Plan 9.3 counts skips and stalls.
     - Case ``keep_497`` (keep span past the record's end).
   * - E1
     - Scan chain 5 of release 1.2 took the change's 91 new flops (557
       flops against 465 or 466), so one chain sets the shift time of the
       release (621 cycles against 530).
     - low
     - The grade stitches all its flops afresh by location, so chains 1
       to 7 hold 478 or 479 ``core_clk`` flops each. Release 1.2 keeps its
       chains, because its layout is frozen.
     - The layout check's chain balance (within one flop) in CI and the
       scan shift simulation of the grade (run r26, r29).
   * - E2
     - The change's new clock sinks hang on existing leaves of release
       1.1's tree, which raised the largest register clock slew from 52.3
       to 104.2 ps and the skew from 0.117 to 0.179 ns.
     - low
     - The grade builds its tree for all its sinks, with sg13g2_buf_8 and
       sg13g2_buf_16 at most 400 um apart, a leaf buffer for each SRAM and
       each clock gate's buffer next to the gate, and holds every tree pin
       under 150 ps at both corners and in both modes.
     - ``scripts/clock_slew.tcl`` in the grade's own checks; slew, skew
       and insertion delay against release 1.1's in run records r27 and
       r28.
   * - E3
     - Release 1.2's bound on rerouted nets was derived again after the
       first bound had failed (run r23).
     - low
     - The grade keeps release 1.2's pins, pin order, outline and
       TopMetal1 layer by its ``[frozen]`` table, which takes no bound
       derived from a run, and sets no goal of its own beyond the locked
       limits.
     - The frozen check of every sign-off run of the grade.
   * - F1
     - The 150 ps limit on the slew at every clock tree pin was held on
       the 133 MHz grade alone, without a reason in the datasheet. The
       slew check never ran on releases 1.1 and 1.2, whose tree settings
       left ten pins of the grade's first layout at 150 to 166 ps at the
       slow corner with the fill (run r27).
     - low
     - Plan 14.5 derives the limit from the clock-pin tables of the
       register, clock gate and SRAM models. The own checks of releases
       1.1 and 1.2 run the slew check at both corners and in both modes.
       Their 15 and 79 pins over the limit, all at the slow corner, stay
       open, each held to its measured figure.
     - ``scripts/clock_slew.tcl`` in ``make own-checks`` and
       ``make eco-own-checks`` with the lists
       ``signoff/clock_slew_open_rre.tsv`` and
       ``signoff/clock_slew_open_rre_eco1.tsv``;
       ``make clock-slew-open-bad`` (a listed figure under the measured
       one).
   * - F2
     - ``.ci/run`` installed ``patch`` without reading the package lists, so
       on a machine whose lists are empty the install stopped with "Unable
       to locate package" before any test ran.
     - low
     - ``.ci/run`` runs ``apt-get update`` before the install.
     - ``.ci/run`` on a clean checkout at each landing.
   * - G1
     - Hunted for the low-power build's gates: a cycle in which a register
       of a gated bank would change while its gate is closed, on any
       branch of its always block (``retry_start``, ``pass_start``,
       ``closed``, configuration writes). None was found.
     - none
     - Each enable is the block's own load condition, widened where a
       branch needs it (datasheet 15.2).
     - ``make lp-enable-proof`` (release 1.2's netlist against the gated
       RTL) and ``make lp-enable-proof-bad``; a side-by-side random
       simulation of each changed unit against release 1.2's in the review.
   * - G2
     - Hunted: the first cycle after a core reset, a ring reset or both, and
       the state of a gate's latch when the reset ends. None was found:
       every new enable is 0 in reset and the latch follows it before the
       first edge.
     - none
     - None needed.
     - The locked bench's ``resets`` and ``ring_resets`` runs on the build's
       RTL and final netlist (sign-off bench and gatesim); four-state runs.
   * - G3
     - Hunted: the ring's reads of gated registers (``core_read_data``, the
       configuration through the read mux) and the ring command bit that
       drives two gate enables. None was found: the bit is stable while
       the core can use it, and its path is bounded with 6.9 ns to spare.
     - none
     - None needed.
     - Sign-off's crossings and constrained checks; the bench's ``race``
       and ``refusals`` runs.
   * - G4
     - Hunted: shift and capture through the new gates. None was found:
       ``scan_en`` opens every new gate as it does the existing ones.
     - none
     - None needed.
     - ``scripts/scan_shift`` through all 8 chains of the build's final
       netlist (``make lp-own-checks``).
   * - G5
     - Hunted: a pass or retry that starts while a unit's clock is off.
       None was found: every gate whose bank a pass start or retry start
       sets has that start in its enable.
     - none
     - None needed.
     - ``make lp-enable-proof``; every bench run on the build's RTL and
       final netlist, the ``workload`` run with four passes among them.
   * - P1
     - The datasheet named a proof of the update vectors that the
       repository did not yet hold, so nothing committed compared the
       build's state with release 1.2's after the gates-only proof.
     - high
     - The miter of release 1.2's four pipeline units against the build's
       is committed and runs in the build's own checks.
     - ``make lp-vector-proof`` and ``make lp-vector-proof-bad``.
   * - P2
     - The assertion ``a_pass_start_quiet`` had no run in which it fires.
       With the pass gap cut to 6 cycles it fires in the workload run, and
       at 7 it stays silent.
     - low
     - A patch that cuts the gap, and a target that expects the bench to
       fail on it.
     - ``make lp-pass-quiet-bad``.
   * - P3
     - Datasheet 15.3 used T for the count of takes, where sections 4.1 and
       4.2 use T for the number of canceller taps, so a reader could take
       the line position i + 5 + T for a tap count.
     - low
     - The count is K, and the line depth is given as CANCEL_TAPS + 11.
     - Datasheet 15.3.
   * - Q1
     - The update-vector proof assumed that a pass starts at least 7
       cycles after a slot, and only the bench assertion
       ``a_pass_start_quiet`` checked it. Hunted on the build's RTL with
       every port free and the skip and stall requests free: a window
       whose first sample is in lane 7, a start in the cycle after
       ``seq_done`` or in the first cycle after the drain, a refused
       start, register writes at any time, and a core reset in any step
       of a retry. None breaks the spacing, and every pass starts 12
       cycles or more after the last slot flag. A core reset shorter than
       3 ``core_clk`` cycles that cuts a pass, followed at once by a
       start, fires the assertion without harm, since the reset clears
       the slot, and lies below the minimum length of datasheet 11.2.
     - medium
     - None in the RTL. The spacing is proved by k-induction on the
       build's RTL with the arithmetic cut free (datasheet 15.3).
     - ``make spacing-proof`` and ``make spacing-proof-bad`` (pass gap
       of 6).
   * - Q2
     - Branch coverage of the low-power build fell to 391 of 411 branches
       (95.1%) from release 1.2's 388 of 399 (97.2%), and no document said
       which branches the testbench misses or why.
     - low
     - Datasheet 15.5 gives the nine branches that the build adds to the
       uncovered list, each with the reason that no case reaches it. Eight
       are hold arms of gated register blocks, whose gates are closed in
       every cycle in which the arm would be taken and which only
       ``scan_en`` opens outside the enable. The ninth is the clamp of the
       take count K, a sum of six one-bit flags that can't reach 7. No
       case is removed and no branch is excluded.
     - Sign-off's coverage check of the build and its uncovered list;
       ``scripts/scan_shift`` through the gated flops of the build's final
       netlist (``make lp-own-checks``).
   * - M1
     - Hunted: a spare too far for setup. The script takes all eight gates
       of the flag from ``spare_c09`` at (1040, 597) um, the cluster with
       the least wire to all the drivers. The three reliability flops
       stand near (1578, 630) um, within 80 um of ``spare_c11``, so each
       reliability net grows from 117 to 160 um of wire to 735 to 752 um,
       ``bit_valid`` from 65 to 303 um and ``last_pass`` from 528 to
       698 um. This is past the 320 um reach on which datasheet 16.3
       bounds a spare path at 1.1 ns. Slack still holds at every corner
       in both modes. The worst path through a new net runs from the ring
       command register through the new MUX2 into ``core_read_data[5]``,
       under the 8.47 ns crossing bound, with 1.283 ns at the slow corner
       (1.905 ns on the base). The flag's D has 4.393 ns. Each reliability
       flop now drives 0.16 pF, its slew at the slow corner rises from
       0.3 to 1.0 ns, within the cell's limits, and its existing paths
       into the output record lose up to 0.66 ns, to 5.95 ns.
     - low
     - The ECO script now chooses each spare by place (datasheet 17.5, run
       r43). The code decode takes its OR2 and NOR2 from ``spare_c11``,
       within 54 um of the reliability flops, the AND2 of ``bit_valid`` and
       ``last_pass`` comes from ``spare_c03`` and the other six cells from
       ``spare_c09``, so one wire crosses the block. The reliability nets
       are 154 to 212 um long at 0.32 to 0.38 ns of slew, and their flops'
       own paths lose at most 0.06 ns against the base. The script stops on
       a used spare beyond 320 um of a design pin that it connects, unless
       the run names a reason (``make eco2-reach-bad``). The STATUS read
       path keeps +1.277 ns, since the MUX2's nearest cluster is
       ``spare_c09``.
     - Run r43; ``make eco2-reach-bad``; sign-off's slack and electrical
       checks, func and shift, at the slow, typical and fast corners.
   * - M2
     - Hunted: a spare path too short for hold. The shortest paths through
       the new nets run from the flag through the MUX2 into
       ``core_read_data[5]`` and from the flag through the AOI21 and the
       inverter back to its own D. They have 0.268 and 0.300 ns at the
       fast corner and 0.814 and 0.846 ns at the slow corner, the same in
       shift. None was found, and no delay cell is needed.
     - none
     - None needed.
     - Sign-off's slack check (hold, func and shift, three corners).
   * - M3
     - The stage's own slack table compares the worst setup and hold of
       the whole design before and after the change (0.962 and 0.961 ns),
       which the change can't reach. Its path report gives only the worst
       path of each group in func, from the stage's own extraction, which
       puts the MUX2 path at 1.640 ns against sign-off's 1.283 ns. The
       report of the first run came from an earlier script and held no
       path into the flag's D. Datasheet 16.3 says that the script reports
       the slack of every path through the new nets.
     - low
     - Report setup and hold at each new net and at the 10 nets that gain
       a pin, in both modes at both corners, or let datasheet 16.3 say
       that sign-off's timing check gives these figures.
     - The ECO stage's ``eco_spare.rpt`` and ``eco_spare_paths.rpt``;
       sign-off's slack check.
   * - M4
     - Hunted: a tie left on a used input, a used input left floating,
       and an unused input of a used gate on the wrong value. Between the
       base's and the change's final netlists exactly ten cells change
       their connections: the nine used spares and the D input of
       ``core_read_data[5]``. Every input of a used spare is on a signal
       net and none stays on a tie. Each used gate uses all its inputs,
       so none needs a tie of a chosen value. The flop keeps its clock,
       reset, scan data and scan enable. The four low ties of
       ``spare_c09`` still hold 2 to 5 inputs of the spares left unused.
       None was found.
     - none
     - None needed.
     - Sign-off's structure check (no undriven net or pin, no unread
       input) and equiv; the spare report on the change
       (``make eco2-spare-report``).
   * - M5
     - Hunted: an open or a short after the reroute and the refill. The
       change draws new metal in 73, 51, 46 and 24 places on Metal2 to
       Metal5, and none of them touches a fill shape. None was found.
     - none
     - None needed.
     - Sign-off's lvs (0 opens, 0 shorts, 107,329 instances compared) and
       routing checks.
   * - M6
     - The first layout of the change had 94 markers of the kit's rules
       M3Fil.c to M5Fil.c (fill at least 0.42 um from metal): 11 on
       Metal3, 18 on Metal4 and 65 on Metal5, at 0.21 to 0.41 um. Fill was
       cleared only under the global-route guides of the rerouted nets,
       widened by 1 um, and the router laid some new wire outside them.
       One new Metal5 wire ran at y = 630.4 um from x = 1377 to 1452 um,
       past the end of the Metal5 guides there at x = 1376 um, between
       kept fill shapes 0.28 and 0.32 um away. The router's own check
       reported no marker, since it does not check the fill rules.
     - high
     - The script now also drops the fill within the fill's keep-out of
       every rerouted net's wires and draws it again only there
       (datasheet 17.5). On the signed-off layout no fill stands within
       0.42 um of the metal around the new wires, and one shape stands
       inside the flow's own 0.84 um keep-out (0.835 um, Metal4).
     - Sign-off's drc check (0 markers).
   * - M7
     - To clear the one Metal2 marker of its first pass, the router also
       moved a net that the change doesn't touch, beside ``spare_c09``.
       This was ``net3512`` (the reset of five ``eq_coef`` flops) in the
       first run and ``_10919_`` (an inverter output with six loads) in
       the signed-off run. Sign-off's frozen check counted 24 rerouted
       nets in both runs, which failed the first run's bound of 22, the
       patch's net list. In both runs the base's and the change's DEFs
       differ in the wiring of 23 nets, the patch's 22 and the neighbour,
       so the 24th net of the count could not be traced.
     - medium
     - Datasheet 17.5 and the frozen goal allow one moved neighbour for
       each new net, 30 in all, with the reason. The run record should
       name the neighbours that moved and show that their slack held. With
       the spares chosen by place (run r43) the patch holds 25 nets, the
       bound is 33, and the router moved two neighbours, ``_10919_`` and
       ``_19775_``, whose setup slack changed by 0.011 ns at most. The
       DEFs differ in 27 nets and sign-off counts 28, so one net of the
       count is still untraced.
     - Sign-off's frozen check and its goal ``nets_rerouted`` (24 of 30 in
       run r40, 28 of 33 in run r43).
   * - M8
     - Hunted: the used flop off its chain or its clock. ``spare_c09_flop_0``
       keeps scan data from ``u_equalizer.eq_past_end``, the shared scan
       enable, and its Q still feeds the scan data of
       ``u_regs.eq_shift[0]``, so it keeps place 291 of the 403 flops of
       chain 5, as on the base. Its clock comes from the ``core_clk`` port
       through buffers and inverters of the tree and no clock gate, as the
       clock of the sticky flags 4:0 does. None was found.
     - none
     - None needed.
     - ``scripts/scan_shift`` through all 8 chains of the change's final
       netlist (``make eco2-own-checks``); sign-off's clocks check and
       equiv (2,876 of 2,876 clocks).
   * - M9
     - Hunted: the set and clear rules. Proved by an SMT solver on the
       change's final netlist, the flag's D is
       ``(ERASED & ~(execute & write & address == 0x01 & command[5])) |
       (bit_valid & last_pass & reliability == 0)``, where the STATUS
       write select of the script equals ``execute & write & address ==
       0x01`` exactly. A set therefore wins over a clearing write in the
       same cycle, a write of 1 clears, a write of 0 keeps, and only bits
       released while ``last_pass`` is high set the flag, as
       ``rre_output`` takes them into the record. None was found.
     - none
     - None needed.
     - Sign-off's equiv (2,876 of 2,876 registers) and rtl checks; the
       test ``erased`` on the RTL, the synthesized and the final netlist
       (sign-off's bench and gatesim); ``make eco2-bench-bad``, where
       each of the six wrong flags fails on ERASED.
   * - M10
     - Hunted: the read of the flag through STATUS bit 5. The MUX2's
       select equals ``address == 0x01`` over all 128 addresses, so no
       other register's bit 5 changes. At a STATUS read the old read
       data of bit 5 is 0, so the multiplexer is exact. The old D of
       ``core_read_data[5]`` also holds its value outside reads, and the
       multiplexer bypasses that hold at the STATUS address. This is
       harmless, because the flop's clock gate opens on exactly
       ``execute & ~write``. None was found in the netlist. Datasheet 17.5
       says that the MUX2 selects the flag at the STATUS address, "where
       every other register's bit 5 read 0", which can be read as a claim
       about the other registers.
     - low
     - Datasheet 17.5 should say that bit 5 of the STATUS read was 0
       before the change.
     - Sign-off's equiv and rtl checks; the STATUS reads of the test
       ``erased``.
   * - M11
     - Hunted: a reset that misses the flop. The flop's RESET_B runs
       through buffers to the same multiplexer as the resets of the sticky
       flags 4:0 and of about 2,800 other flops. This multiplexer takes the
       released core reset from ``u_core_reset_sync`` and, in scan mode,
       ``core_rst_n`` from its port. Recovery and removal have 4.13 and
       1.34 ns or more. None was found.
     - none
     - None needed.
     - Sign-off's equiv (2,876 of 2,876 resets) and slack (recovery and
       removal) checks; the core reset in pass 2 of ``erased_set`` and
       the variant ``no_reset`` of ``make eco2-bench-bad``.
   * - M12
     - Hunted: a density window emptied by the refill. The change removes
       1,369 fill shapes on Metal2 to Metal5 and draws 1,018. The least
       800 um window changes by 0.13 points at most and stays at 27.4% or
       more on every layer against the 25% minimum. None was found.
     - none
     - None needed.
     - ``make density`` on the change's GDS (``make eco2-own-checks``).
   * - C1
     - The output record stood at the top of the band, 40.68 um under
       ``u_rec_inner`` with no rows between them. 188 pins of
       ``u_rec_inner`` lie east of x 1,302.72 um, over the output record,
       and their nets can leave only westward through that slot, which
       holds 96 Metal3 and 96 Metal5 tracks. With the router's layer
       adjustments about 129 are usable, 146% of demand. The output
       record's Metal4 blocks the way south.
     - high
     - The output record keeps 80 um of rows under ``u_rec_inner``, as in
       the base (127.6 um between the macros), and ``compact/floorplan.tcl``
       stops when either record facing it keeps fewer rows. Datasheet 18.3.
     - The first placement's global route of the derivative (run r44):
       3 tracks of overflow on 3 edges, none in the slot, and a clean
       detailed route.
   * - C2
     - Datasheet 18.2 gave the largest core in 1.60 mm2 as 1.557 mm2 and
       the least starting utilization as 70.1%. Between 1:1 and 2:1 the
       largest core is 1.546 mm2, at 1:1, so the bound is 70.6%.
     - low
     - Datasheet 18.2 corrected.
     - None needed.
   * - C3
     - Datasheet 18.2 said that the spares add 0.2 points to utilization
       and row density. They add 0.21 to 0.23 points to the first and
       0.44 to 0.48 points to the second.
     - low
     - Datasheet 18.2 and the settings' comment corrected.
     - ``make compact-layout-check`` measures both at the first placement
       (71.12% and 55.85%, run r44).
   * - C4
     - Datasheet 18.4 put ``core_clk`` at x 864.48 um. The channel centre,
       864.72 um, rounds to the track at 864.96 um.
     - low
     - Datasheet 18.4 corrected.
     - ``make compact-layout-check`` (``core_clk`` 0.24 um from the centre).
   * - C5
     - Datasheet 18.5 cited a drop figure that section 12.4 does not give
       and claimed the densest rows would carry the base's current, while
       the placement target rises from 0.60 to 0.68.
     - low
     - Datasheet 18.5 gives the base's placed estimate (1.37% on VDD) and
       the derivative's (1.84% on VDD, 2.13% on VSS).
     - The placed drop estimate (``flow/placed.tcl``, run r44) and
       sign-off's static drop.
   * - C6
     - Datasheet 18.3 gave each record 141 signal pins. Each has 348
       connected pins, 207 of them tied, each on a tie cell of its own,
       so arrangement B's channels would need more than 118 um.
     - low
     - Datasheet 18.3 gives 348 pins with 141 functional. Arrangement A
       stands.
     - None needed.
   * - C7
     - Datasheet 18.6 said the rows below the output record lie within
       259 um of the south-east cluster. With the cluster where the script
       placed it, a row point lay 263.8 um away.
     - low
     - Datasheet 18.6 gives the figures of the final floorplan.
     - ``make compact-spare-report`` measures the reach of every kind from
       every register and row point.
   * - C8
     - Two comments were wrong: the spare sites cited datasheet 18.5 for
       18.6, and the floorplan script gave 120 um for the 35 stream pins,
       which span 85.68 um.
     - low
     - Both comments corrected.
     - None needed.
   * - K1
     - The rest of the datasheet still gave the fit of release 1.2: widths
       of 5, 19, 25, 26 and 28 bits in 3.2, one sums gate that closes at
       update 511 in 15.2. With those widths a full window locked at
       -1/286 (L 1,024) keeps a step of -9 and a line of 26,604 where
       -57 and 2,028 are right.
     - high
     - Datasheet 3.2 gives 7, 21, 31, 32, 33 and 37 bits, and 15.2 the
       three gates of the repair's low-power form. The RTL has those
       widths.
     - Runs ``workload`` and the framing runs at L 1,024 and 512 match the
       model word for word (run r50).
   * - K2
     - A bend of 4096 L puts the middle mean an eighth of a sample off the
       line through the outer two, not a quarter: a middle block 2,048
       off at L 128 gives a bend of 524,288.
     - medium
     - Datasheet 5.7 says an eighth. The limit itself is release 1.2's.
     - Cases ``keep_high`` and ``keep_bent``, bends just inside and just
       outside the limit.
   * - K3
     - Datasheet 5.7 promised exceptions that its sweeps count but gave no
       figures, and 5.6 said that 5.7 removes the framing changes.
     - medium
     - Datasheet 5.7 gives the sweep table, and 5.6 says that 5.7 reduces
       them to the retries counted there.
     - Run record r49.
   * - K4
     - KL is the line at u = -1/2, half an update before the phase that
       starts the pass, so a later pass starts up to 64 units (1/256 of a
       sample) off the line.
     - low
     - None. Datasheet 5.7 names the point, and the offset is far below
       the framing margin of half a sample.
     - The framing sweeps of run r49.
   * - K5
     - KS saturates at 8,191, so a slope of 127.5 or more a step keeps a
       step of 127, not the slope rounded half up.
     - low
     - The slope is now held within the lock range (N14), so KS lies
       within -3,635 to 3,698 and its saturation, which nothing could
       reach, is gone.
     - ``keep_low`` and ``keep_high`` keep KS at each end of that range.
   * - K6
     - Datasheet 5.7 forms the sums in the cycle after an update, while
       12.6 and 14.4 gave a path from the integral into the sums, which
       needs the sum in the loop cycle.
     - low
     - The repair registers the excess phase before it is summed. The
       paths of 12.6 and 14.4 are those of runs r23 and r30, before it.
     - Timing of the repaired layouts (run r50).
   * - K7
     - Three wordings: the lines were said to be fitted as late as the
       blocks allow, 5.5 said a later pass starts I at KS where 5.7 holds
       it, and 5.5 gave 33 slips a pass where a start slip adds one.
     - low
     - All three reworded.
     - Text only.
   * - K8
     - No bench run has a window of 625 to 1,008, 1,265 to 2,032 or
       2,545 to 4,080 bits with two lines at L 128 or 256.
     - low
     - None in this release. Three framing runs take two lines at L 512
       (``frame_settle``, ``frame_slip`` and ``frame_slope``), and the
       sweeps of run r49 cover every window length.
     - Closed by release 1.8, whose rule fits a line at every block: runs
       ``frame_pullin`` and ``frame_unkept`` (774 and 755 bits, three lines
       at L 128), ``cut_after`` (1,000 bits, four at L 128) and
       ``keep_ki15`` (1,536 bits, three at L 256).
   * - N1
     - Windows under 1,009 bits keep L at 128, and release 1.7 fitted lines
       only over updates 128 to 639, where pass 1 near the edges of the
       lock range still pulls in. A line through the pull-in gave a slope
       64% too steep (seed 20245), and a bent pull-in kept nothing, so the
       later passes restarted and locked a sample away (seed 20216).
     - high
     - Pass 1 fits a line at the end of every block from block 3 on, with
       the outer blocks four apart from block 5, and keeps the latest
       straight one (datasheet 5.7).
     - Runs ``frame_pullin`` and ``frame_unkept``, which fail on release
       1.7's RTL, and the sweeps of run r51.
   * - N2
     - The rule does not assure the framing. The block means of pass 1 stray
       from a straight line by up to about a quarter of a sample near the
       edges of the lock range, so a line through them can miss, and a
       later pass that holds the line's slope settles a sample away; a
       retry that keeps nothing acquires anew.
     - high
     - None found. Fits through nearer blocks, an integral that adapts from
       KS at ki, ki + 2, ki + 4 and ki + 6 and a canceller that restarts
       each framed as many or more retries otherwise. A later pass held
       within a quarter sample of pass 1's block means framed one fewer in
       each held-out short sweep, but still missed and would put a clamp
       into the loop cycle (run r51).
     - Replaced by release 1.9's rule (N7); what stays open is N8.
   * - N3
     - The framing test bounds a later pass to 1% errors at pass 1's offset.
       ``frame_pullin``'s later passes hold that offset in every block but
       make 7.6 to 15.9% errors at it, against pass 1's 2.8%, in the RTL
       and in the model alike. Release 1.7's later passes made as many
       errors at their own offsets, so the rate does not come from the
       framing.
     - medium
     - ``frame_pullin`` runs without the error bound; every other framing
       run keeps it.
     - Superseded by N9: under release 1.9's rule ``frame_pullin`` is a
       listed miss, run without the bound like every listed miss.
   * - N4
     - Five block sums of 31 bits added 62 registers, which release 1.2's
       change could not place on release 1.1's frozen clock tree.
     - medium
     - The timing unit keeps the means of the last five blocks (21 bits)
       and the sum of the block in progress, 12 registers more than
       release 1.7.
     - The change's layout and its sign-off (run r52).
   * - N5
     - The line multiplier kept arms for first blocks 3 and 4, which the
       rule never selected.
     - low
     - The last line ends with block 6, so its first block is 1 or 2, and
       the multiplier takes 3 or 5 times the rise from the parity of the
       last block.
     - The framing runs, with lines ending at odd and even blocks.
   * - N6
     - The comment above the line fit gave the bend limit as a quarter of a
       sample; it is an eighth.
     - low
     - Corrected.
     - Text only.
   * - N7
     - Release 1.8 kept nothing in a window under 497 bits or where no line
       lay straight, so the later passes acquired anew and could lock a
       channel bit away from pass 1 over the whole window (seed 30046 at 567
       bits, seed 50001 at 464; 94 of 1,976 retries of 256 to 496 bits
       whose pass 1 holds one framing at 4 taps).
     - high
     - Pass 1 keeps the line through the means of its phase over the two
       halves of its last three quarters, in every retry (datasheet 5.7).
     - Runs ``frame_unfit`` and ``frame_tiny``, which fail on release 1.8's
       RTL, and the sweeps of run r53 (8 of 1,976 at 4 taps).
   * - N8
     - The rule does not assure the framing in short windows. Where pass 1
       locks late in the window or wanders about its line by a third of a
       sample or more, the line through its halves misses the phase at the
       pass's start by over half a sample, and the later passes start a
       channel bit away over the first blocks. Under 500 bits the halves
       give the slope no better than a few phase units an update.
     - high
     - None taken that does better. A least-squares line over the last
       three quarters did about as well. Halves that end 16 or 32 updates
       early, a later pass held within a band of pass 1's recorded phase,
       and an integral adapting from KS did no better or worse. Keeping
       release 1.8's line where it lay straight framed seed 20245 as pass 1
       but two held-out retries otherwise. The mean of that line and the
       halves' framed 20245 as pass 1 with the held-out short sweep
       unchanged, but it needs release 1.8's unit beside this one, over 160
       flops more than release 1.2's change could place (N11), and it was
       not run on the long sweeps (run r53).
     - Open, with N17: by the framing rule in blocks of 64, the written
       pass is framed otherwise where pass 1 holds one framing in 1 of
       1,450 random short retries, 1 of 2,897 short held-out, 4 of 1,913
       tiny, 4 of 1,935 tiny held-out, 45 of 1,919 mini (128 to 255 bits)
       and 87 of 1,978 micro (32 to 127 bits) at 4 taps (run r57), and the
       listed misses ``frame_pullin`` and ``frame_wander`` stand in the
       bench (``signoff/pending``). Neither the channel's own line nor
       pass 1's own sampling points meet the rule under 500 bits (run
       r57).
   * - N9
     - ``frame_pullin`` (seed 20245), which release 1.8 framed as pass 1,
       is framed otherwise in block 0 of every later pass: pass 1 wanders
       a third of a sample about its line late in the window, and the
       halves' slope is 12 phase units an update off. Release 1.8's line
       through blocks four apart happened to hold it.
     - medium
     - None taken; see N8 for the rules that framed it as pass 1 (run
       r53).
     - Open: ``frame_pullin`` runs as a listed miss and fails if its
       framing changes; by the framing rule in blocks of 64, every later
       pass breaks it in block 0 and pass 4 in block 11 too (run r57).
   * - N10
     - The multiplier's path into the kept line missed setup on release
       1.2's change by 0.621 ns through the term's shift and then by 0.279
       ns through the line's saturation.
     - high
     - Each term loads the cycle before its step, the line loads into the
       mean's register, and the kept registers take it saturated a cycle
       later. Since the slope is held in a cycle of its own (N14), that is
       one cycle before the next pass starts.
     - The change's layout, setup +0.254 ns at the slow corner (run r54).
   * - N11
     - A term register of 24 flops took release 1.2's change past the room
       of release 1.1's frozen clock tree: no leaf had room and no full
       leaf's parent had room.
     - medium
     - No term register: each term loads into the register of its result,
       and the reciprocal's divider counts with a marker bit.
     - The change's layout and its sign-off (run r54).
   * - N12
     - Five buf_16 copies of full leaves, grown for the new flops of
       release 1.2's change, hung on one buf_8 parent 386 to 680 um away,
       at up to 244.2 ps at their inputs at the slow corner, over the 234.2
       ps that release 1.8 held.
     - high
     - A new leaf takes the full leaf whose parent's driver lies nearest
       the new cell, and a buf_16 leaf is copied as a buf_8.
     - The change's own clock slew check: 82 pins over 150 ps at the slow
       corner, at most 194.2 ps (run r54).
   * - N13
     - Two of the 20 control mutants of release 1.2's change survive the
       bench, and two of the build's: ``excess_valid`` set at a later
       pass's start, and bit 1 of ``passes_left`` stuck at 1 in its
       decrement. Before the slope was held, a third of release 1.2's
       change survived too: the kept registers' load condition inverted.
     - low
     - None: each is equivalent. A spurious ``excess_valid`` at a later
       pass's start moves only the update count and the halves, which no
       later pass reads. ``passes_left`` goes wrong only from 1, where
       ``last_pass`` is already taken from the old value and no gap
       follows. Kept registers that load in every other cycle took the
       line in the cycle after the keep step, two cycles before the next
       pass started; with the slope held that is the next pass's first
       cycle, and the bench catches the mutant (run r56).
     - Reasoned; the mutant rates (90% of control mutants in both) meet
       their limit of 70%.
   * - N14
     - In every retry of the random tiny sweep that the line through the
       halves framed otherwise while pass 1 held (8 of 1,976 at 4 taps),
       the slope through the halves was 30 to 50 phase units an update
       steeper than the channel's, and in 7 of them steeper than the lock
       range allows (57.3 at 1/286): the halves of a short window still
       hold pass 1's pull-in. ``frame_hover`` (seed 31649) has the same
       cause.
     - high
     - The slope is held within 14,666 (1/286 of a sample an output, in
       1/256 of a phase unit an update) in a cycle of its own between the
       slope's step and the line's (datasheet 5.7).
     - ``frame_hover`` is framed as pass 1 in every block, and ``keep_low``
       and ``keep_high`` hold the slope at each limit; on the RTL without
       the hold, ``frame_hover`` and the cases whose slope it holds fail.
       The sweeps of run r55.
   * - N15
     - With the slope held, release 1.2's change found no parent with room
       in release 1.1's frozen tree for a 22nd new leaf, so new flops hung
       on leaves with room up to 560 um away: 140 tree pins over 150 ps at
       the slow corner, up to 243.8 ps, over the 134 pins and 234.2 ps that
       release 1.8 held.
     - high
     - Where a full leaf's parent is full too but its grandparent has
       room, the parent is copied onto the grandparent at the new flop and
       the leaf onto that copy, which keeps the tree's depth
       (``flow/eco_change.tcl``).
     - The change's own clock slew check: 71 pins over 150 ps, at most
       187.2 ps (run r56).
   * - N16
     - The bench and the sweeps compared a later pass only with pass 1's
       offset over its reference span, in blocks of 128, and the sweeps
       only in blocks where pass 1 lay at its last offset. A pass 1 that
       slips a cycle was never compared block by block, so a later pass
       framed a bit away from it before or after the slip passed.
     - high
     - The bench and the model's case generator frame every pass in
       blocks of 64 and check the framing rule of interface 4 in each
       (patch set ``framerule/``), and ``scripts/framing_sweep.py`` counts
       the same rule.
     - Runs ``frame_slip``, ``frame_before``, ``frame_inside``,
       ``frame_wander`` and ``frame_pullin``, listed misses that fail if
       their blocks change; the bench without ``frame_before``'s listing
       fails (run r57). The sweeps of run r57.
   * - N17
     - The line through the halves does not carry a slip of pass 1. Where
       pass 1 slips a cycle while it acquires, before its halves, the
       later passes hold the line's framing from the start, a channel bit
       away from pass 1 over the blocks before the slip: 20 of the 109
       random retries whose pass 1 slips at 4 taps, 11 of 53 held-out,
       12 of 50 short and 21 of 103 short held-out (run r57). Where pass
       1 slips inside its halves, the slope carries the slipped sample
       spread over H updates and the later passes may settle on a third
       framing (seed 165 at +1/333).
     - high
     - None. No line can follow a slip of pass 1 that it does not know
       of: the channel's own line breaks the rule in as many such
       retries. Later passes at pass 1's own slot kinds and phases break
       it in 3 of the 109, but also in 56 of the 2,811 retries whose pass
       1 holds, since the adapted coefficients frame a block otherwise
       where pass 1 acquires near half a sample. Keeping pass 1's phase
       at every 64th update of a full window would take 65 values of 21
       bits, 1,365 flops, where a term register of 24 already passed the
       room of release 1.2's frozen tree (N11).
     - Open: the listed misses ``frame_slip``, ``frame_before`` and
       ``frame_inside`` and the sweeps of run r57, listed in
       ``signoff/pending``.
   * - N18
     - A mend of N17 that no start line needs: each later pass realigned
       at the output, block by block, to pass 1's bits, by a shift of one
       bit either way where that agrees with pass 1 far better. In the
       model it keeps the rule in 50 of the 76 retries of 256 bits or
       more whose pass 1 slips and that break it at 4 taps (38 of 48 at
       2, 35 of 54 at 3), ``frame_slip`` and ``frame_before`` included,
       breaks it in none that kept it, and leaves the short windows of
       N8 as they are (run r60).
     - high
     - None yet. The RTL would need a block of the later pass's bits and
       reliabilities before the block's shift is known, and pass 1's bits
       kept in the output record: 264 flops or more in flops, against the
       room of release 1.2's frozen tree (N11), or a rewrite of each
       shifted block through the record's one port.
     - Open: not in the model or the RTL; ``scripts/framing_realign.py``
       and run r60.
