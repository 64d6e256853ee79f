.. ===========================================================================
.. r34_lp_gates_tree.rst : low-power build, clock gates and tree trials
.. ===========================================================================

==========================================
r34 Low-power build, gates and clock tree
==========================================

Run r33 showed that the replay pipeline's banks already stop outside the
retry, and that 437 ``core_clk`` flops ran on an ungated clock in every
cycle, most of them holding their value. The first layout of the build
gave nine banks among them a clock gate of their own (``lp/rtl.patch``,
datasheet section 15.2) and kept release 1.1's layout settings, with each
SRAM on a leaf buffer of its own and each gate's buffer next to its gate.
Every trial was laid out afresh from the same netlist (25,786 cells after
synthesis) in a folder of its own and judged by sign-off's power check on
the routed layout, by ``scripts/clock_slew.tcl`` on the views' slow SPEF
with the fill, and by ``scripts/placed_power`` on the database after the
tree. The placed figures read about 3.4 mW under sign-off's, because the
router prices the registers lower, but they move with them: 20.18, 19.32,
19.39 and 19.26 mW for the first layout and trials A, D and I, against
23.57, 22.72, 22.80 and 22.68 mW.

First layout
============

The gates took the workload from release 1.2's 25.26 to 23.57 mW. The
configuration, window and ring read banks now open in none of the
workload's cycles, the pass-1 sums in 2.0%, the output counters in 2 to
16% and the replay's pass state in 64.6%. The registers fell from 14.16 to
12.85 mW, and 117 ``core_clk`` flops are still clocked in every cycle (run
r33's profile on this run).

::

   sign-off power   power_mw=23.568  clock_power_mw=5.545  sequential_power_mw=12.849
   clock slew       error: 3 tree pins over the limit: {clkbuf_2_0_0__00315_/A 152.0 ps}
                    {clkbuf_2_2_0__00315_/A 151.5 ps} {clkbuf_0_ring_clk/A 151.4 ps}

The tree, 762 buffers with 100 mm of wire, drew 5.40 mW, and the builder
aimed at 83.6 ps at the register pins, which reached 84.8 ps at the slow
corner with the fill. The registers had 65 ps to spare, so the trials
raised the builder's aim and bounded the distance between tree cells.

Tree trials
===========

============ ====================================== ====== ========= ====== ========= ========
Trial        Tree settings                          Power  Tree      Worst  Pins over Setup,
                                                    (mW)   power     slew   150 ps    flow
                                                           (mW)      (ps)             (ns)
============ ====================================== ====== ========= ====== ========= ========
first        builder's own                          23.57  5.55      152.0  3         +0.96
A            aim 120 ps, 500 um                     22.72  4.73      195.5  23        +1.02
B            A, buf_2 to buf_8, buf_16 root         22.52  4.50      183.9  35        +0.97
C            aim 120 ps, 400 um, buf_16 trunks      24.00  5.96      216.8  44        +0.88
D            aim 100 ps, 400 um                     23.25  5.24      203.4  24        +0.98
E            A, trunk repair at 125 ps              22.80  4.80      151.4  1         +0.90
F            E, power recovery above 0.3 ns         22.74  4.80      150.8  1         +0.60
G            A, trunk repair at 120 ps              22.92  4.90      134.4  0         +0.74
H            aim 130 ps, trunk repair at 120 ps     22.62  4.63      150.8  3         +0.87
I            aim 130 ps, trunk repair at 115 ps     22.68  4.69      132.2  0         +0.89
J            aim 150 ps, trunk repair at 115 ps     22.96  4.96      132.2  0         +0.81
============ ====================================== ====== ========= ====== ========= ========

Tree power is sign-off's clock power, gates included. The builder held its
aim at the register pins in every trial (113 to 122 ps at the slow corner
with the fill), but not on the trunks. In A, sg13g2_buf_1 and buf_2 cells
drove 300 to 500 um of trunk at up to 196 ps, and the gate outputs of B
reached 184 ps. Stronger trunk cells (C) or a tighter aim (D) cost more
power than they saved and still failed.

The placement estimate of each tree net's worst pin at the slow corner
came within 2% of its final slew on the median net and 1.3 times under it
on the worst, and every pin over 150 ps at the end had been estimated at
144 ps or more. So ``flow/clock_tree.tcl`` now repairs the trunks after the
tree is built (``CLOCK_SLEW_REPAIR``): a root buffer whose input is over
the threshold moves to its clock pin, and a tree buffer whose output or a
load is over it takes the next size, or gets a second sg13g2_buf_16
halfway to its far loads if it is already the largest. E upsized 11
buffers and left one pin of a largest buffer over, which the second buffer
of G mended. The recovery of F gave back 0.3 ns of setup slack for
0.06 mW, so it stays off. An aim above 130 ps (J) made larger leaves and
more repairs.

Decision
========

The build takes I (``lp/config.mk``): an aim of 130 ps at the register
pins, at most 500 um between tree cells, and the trunk repair at 115 ps.
The tree drops from 5.55 to 4.69 mW and the workload from 23.57 to
22.68 mW, still 1.18 mW over the goal of 21.5 mW. The run of
``signoff run signoff/rre_lp.toml`` on this layout passed every check but
the power goal, the committed views (none yet) and the record (no row
yet), with setup +0.907 ns and hold +0.088 ns.

::

   FAIL  goals        4 of 5 items passed, 0 s
           fail power_mw: 22.676 (at most 21.5)

No trial was repeated with the same settings or another seed of the
placer, so differences of a tenth of a milliwatt between trials are not
read as settled.
