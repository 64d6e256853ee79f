.. ===========================================================================
.. r06_first_placement.rst : first placement of the four-tap netlist
.. ===========================================================================

=================================
r06 First placement, four taps
=================================

The four-tap netlist (24,341 cells with macros) was floorplanned at 53%
starting utilization with scan flops counted, swapped to scan flops,
globally placed, stitched into 8 chains and legalized, on 8 threads in
about a minute. The layout check passed every target.

::

   PASS  start utilization      52.98 % of 2069305 um2 core, target 53 +/- 0.5
   PASS  outline                die 1786.08 x 1194.48 um, 1.495 to 1
   worst slack max 0.100
   tns max 0.000

The worst paths run from the static configuration registers
(``u_regs.cancel_shift``, ``u_regs.cancel_enable``) into the canceller
accumulators and its sum, at +0.10 to +0.23 ns. The record read paths keep
0.5 to 1.1 ns. Placed timing is within the 5% target, so no RTL change
followed.

The placer gathered the logic in the middle of the band instead of in
data-flow order, and the record output registers are not in rows along the
record pin edges. The static IR estimate at the slow corner with default
activity read 2.47% on VDD and 3.95% on VSS, over the 3% target. Both are
estimates before the tree and the workload, and the grid is to be reviewed
with the router's results.
