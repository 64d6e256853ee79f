.. ===========================================================================
.. r28_g133_clock_tree.rst : clock tree of the 133 MHz grade for its slew
.. ===========================================================================

=====================================
r28 Clock tree of the grade, slew
=====================================

Run r27 found ten tree pins over 150 ps at the slow corner with the views'
parasitics, from four causes: clock gates far from the large buffer that
they drive, sg13g2_buf_2 cells on long upper-level wires, unbuffered trunks
of 900 to 1,300 um, and one inverter for all five SRAMs. Each trial below
rebuilt the grade from the floorplan in a folder of its own with one set of
tree settings, and was judged by ``scripts/clock_slew.tcl`` on the views'
slow SPEF, by the flow's routed timing and by the tree's insertion delay.

Trials
======

Trial A put all the fixes of r27 in at once: a tree of sg13g2_buf_4 and
larger, a leaf buffer for each SRAM (``-sink_clustering_max_diameter 200``
on the SRAM branch) and each clock gate's buffer moved next to its gate
(``CLOCK_GATE_ROOTS``). The gates' edges came down, but the moved buffers,
sg13g2_buf_8 at the top of subtrees that span up to 830 um, then drove
1,052 um of wire, and 21 pins failed. The long trunks needed a limit on the
distance between tree cells, which B and C added at 400 and 250 um. C grew
the insertion delay to 2.05 ns, as release 1.1 had seen with such a limit,
and still failed on sg13g2_buf_4 cells that drove 350 to 480 um. B passed,
but its limit also put buffers into the SRAM branch, whose lead over the
registers fell from 0.51 to 0.25 ns and cost the record reads 0.23 ns of
setup slack. D and E therefore kept the SRAM branch free of the limit, and
D left out sg13g2_buf_4, which in B drove the gated subtrees' 300 um tops
at 139 ps.

===== ============================ ========= ====== ========== ========== ======== =========
Trial Tree cells, limit            Worst     Pins   Insertion  Spread     SRAM     Setup,
                                   slew (ps) over   slow (ns)  slow (ns)  lead     routed
===== ============================ ========= ====== ========== ========== ======== =========
r27   all sizes, none              165.6     10     1.412      0.124      0.509    +0.385
A     buf_4 and up, none           166.6     21     1.295      0.144      0.469    +0.371
B     buf_4 and up, 400 um         139.4     0      1.437      0.140      0.249    +0.156
C     buf_4 and up, 250 um         166.1     10     2.053      0.114      0.431    +0.277
D     buf_8 and up, 400 um, not    131.7     0      1.371      0.170      0.532    +0.424
      on the SRAM branch
E     buf_4 and up, 400 um, not    141.9     0      1.438      0.116      0.500    +0.373
      on the SRAM branch
===== ============================ ========= ====== ========== ========== ======== =========

Every trial from A on has the SRAM leaves and the gates' buffers next to
the gates. The setup slack is the flow's own after its routed repair, and
the SRAM lead is the SRAM pins' mean arrival ahead of the registers' mean
at the slow corner.

A first try with ``-max_slew 0.1``, before these trials, stopped in the
tree step: the builder hung two buffers on the ``ring_clk`` port, which
``flow/clock_tree.tcl`` refuses, since sign-off wants one tree buffer at
each clock port. The slew aim of the builder applies at register pins only,
and they were not the slow ones, so that option was dropped.

Decision
========

The grade takes D (``g133/config.mk``): sg13g2_buf_8 and sg13g2_buf_16, at
most 400 um between tree cells, no limit on the SRAM branch, a leaf buffer
for each SRAM, and each clock gate's buffer next to its gate. Its slowest
tree pin is the root buffer's input, at 131.7 ps, 18 ps under the limit
with the fill and maximum RC. The 0.170 ns spread of the ``core_clk``
registers lies between release 1.1's 0.117 ns and release 1.2's 0.179 ns,
and the insertion delay stays at 1.37 ns. The flow's scripts take the
SRAM branch's options and the gates' buffers from two settings
(``CTS_SRAM_ARGS``, ``CLOCK_GATE_ROOTS``) that releases 1.1 and 1.2 do not
set, so their trees are built as before.
