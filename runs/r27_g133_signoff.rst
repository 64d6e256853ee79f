.. ===========================================================================
.. r27_g133_signoff.rst : first whole sign-off of the 133 MHz grade
.. ===========================================================================

=======================================
r27 First whole sign-off of the grade
=======================================

``signoff run signoff/rre_133.toml`` ran on the layout of r26 (commit
f3d8aad) in 16 minutes, and ``make g133-own-checks`` ran beside it.

::

   SIGNOFF FAIL rre_133 (not signed off): 30 passed; failed: rebuilt, record; not applicable: levels, faults
   error run: runs/signoff.csv has no row for rre_133: run once with --record, and commit it

Both failures were expected on a first run: ``views/g133/`` was not yet
committed, and ``runs/signoff.csv`` had no row for the grade. Every other
check passed, the ``[frozen]`` table's four items among them (pins, pin
order, outline and TopMetal1 against release 1.2's final DEF), and the
bench at 7.5 ns with 4,170 cycles in the longest pass and no framing shift.
The table gives the main figures beside release 1.1's (r19) and release
1.2's (r23).

=============================== ============ ============ ============
Figure                          Release 1.1  Release 1.2  Grade, r27
=============================== ============ ============ ============
period                          8.47 ns      8.47 ns      7.5 ns
setup slack, slow               +1.110 ns    +0.462 ns    +0.382 ns
hold slack, fast                +0.087 ns    +0.061 ns    +0.099 ns
clock latency, slow             1.433 ns     1.454 ns     1.491 ns
clock skew, slow                0.117 ns     0.179 ns     0.105 ns
register clock slew, typical    52.3 ps      104.2 ps     60.0 ps
power, workload                 24.54 mW     25.26 mW     27.94 mW
static drop                     0.064%       0.064%       0.064%
=============================== ============ ============ ============

Own scripts
===========

19 of the 21 own scripts passed: scan shift (8 chains, 543 cycles a chain),
four-state on the RTL and the netlist, latency 9 and 10 cycles on the RTL
and the final netlist, loop slack (phase loop +0.489 ns), both clock
reports, pin map, TopMetal2, decap (2,125 pF), the view check and the
integration trial (112 of 112 nets), the LEF against release 1.2's, fill
timing (setup +0.239 ns, hold +0.091 ns fast) and density (least Metal2
window 26.23%).

The clock slew check failed at the slow corner in both modes, with the
views' parasitics (the metal fill, maximum RC):

::

   error: 10 tree pins over the limit: {clkbuf_0__00332_/A 165.6 ps} {clkbuf_leaf_19_core_clk/A 151.8 ps}
     {clkbuf_leaf_20_core_clk/A 151.8 ps} {clkbuf_leaf_21_core_clk/A 151.8 ps} {clkbuf_leaf_22_core_clk/A 151.8 ps}
   FAIL

The slowest tree nets, with their driver, loads and wire:

======================= =============== ===== ========= ==========
Net                     Driver          Loads Wire (um) Slew (ps)
======================= =============== ===== ========= ==========
``_00332_``             sg13g2_slgcp_1  1     52        165.6
``clknet_0_sram_clock`` sg13g2_inv_16   5     1,144     152.8
``clknet_4_7__f``       sg13g2_buf_2    4     257       151.8
``_00325_``             sg13g2_slgcp_1  1     33        149.8
``clknet_5_8__f``       sg13g2_buf_2    5     188       146.0
``clknet_0__00313_``    sg13g2_buf_8    4     932       145.9
``clknet_1_0__f``       sg13g2_buf_16   4     1,268     144.9
======================= =============== ===== ========= ==========

Four causes show: the clock gate, which the kit has in one size, drives a
sg13g2_buf_16 (16 fF) that the tree builder placed 33 and 52 um away, and
even 8 um away its edge takes 128 ps. The builder sized some buffers of the
upper levels as sg13g2_buf_2 for wires of 190 to 260 um. Trunks run 900 to
1,300 um without a buffer. The SRAM branch reaches all five SRAMs, in four
corners and the east band, through one inverter on 1,144 um of wire. The
builder saw none of this, because it sizes by the placement estimate
(largest slew at a register 99.5 ps). The fix is r28.

The register clock pins kept 71 ps at the slow corner, and sign-off's own
clock check (register pins at the typical corner, 60.0 ps) passed.

Weakness found
==============

A first measurement of the slew on the DEF alone gave 120 ps at the worst
pin and passed. ``scripts/load_design.tcl`` extracted a routed DEF without
``-for_timing``, so the timer saw no wire capacitance at all. No make
target took that branch, since each passes a SPEF, but the script is
mended (commit c8a4694) and the grade's slew check takes the views'
parasitics.
