.. ===========================================================================
.. r29_g133_scan_inputs.rst : sign-off of the new tree, scan input ports
.. ===========================================================================

=============================================
r29 Sign-off of the grade's tree, scan inputs
=============================================

The layout of r28's trial D was built again from the committed settings
(commit a39b436), byte for byte the same final DEF, and judged by a whole
sign-off run and the own scripts. Sign-off passed every check that it
reached (lock to lvs, 29 checks, the ``[frozen]`` table and the bench at
7.5 ns among them), and the run was stopped before drc, because the own
scripts had failed on this layout.

The own scripts passed but one. The clock slew check passed at both
corners and in both modes (131.7 ps at the worst pin, the root buffer's
input), and failed as it must with a 100 ps limit (78 pins over). The LEF
check failed as it must on a LEF with a moved pin. The view check failed:

::

   scan_*     input  setup    8/10      3.131     3.168     -37.1  scan_in[1]           FAIL
   scan_*     input  hold     8/10      0.445     0.443     +31.9  scan_in[1]           FAIL
   error: slow: scan_in[1] setup differs by -37.1 ps

The scan inputs sit in the south channel, and each chain starts at the
flop that the stitch found first, up to 1 mm west of its pin. The timing
repair after the tree removes the port buffers, and hold repair then puts
a delay cell near the first flop, so the port itself drives the long wire:
1,017 um into an sg13g2_dlygate4sd2_1 on ``scan_in[1]`` here, and 927 um
into an sg13g2_buf_1 in release 1.2, where the view check found 22.8 ps.
The timing model stands in for that wire with the arc's tables and differs
from the flat timing by more than the check's 30 ps.

Fix
===

With ``SCAN_IN_BUFFERS`` (set by the grade alone) the tree step gives each
scan input an sg13g2_buf_4 at its pin, kept out of the timing repair, so the
port net stays under 20 um and the buffer drives the long wire. On the
rebuilt layout (commit f38da2b) the worst scan port differs by 5.2 ps, and
the rest of the layout moved little.

=============================== ============ ============
Figure                          r29          r30
=============================== ============ ============
``scan_in[1]`` port net         1,017 um     17 um
view check, worst scan port     37.1 ps      5.2 ps
flow's routed setup, slow       +0.424 ns    +0.418 ns
flow's routed hold, fast        +0.106 ns    +0.065 ns
worst clock tree pin, slow      131.7 ps     131.7 ps
=============================== ============ ============
