.. ===========================================================================
.. r07_signoff.rst : first whole sign-off run on the routed layout
.. ===========================================================================

=========================================
r07 First whole sign-off run
=========================================

The first GDS (flow of commit e5ee3a0, frozen RTL) was judged by a whole
``signoff run signoff/rre.toml`` on 12 cores in 71 minutes, most of it in
the DRC deck's extra rules. Every check passed except ``record``, which
failed because no earlier run had written ``runs/signoff.csv``.

::

   PASS  slack        39 of 39 items passed, 87 s
   PASS  ir           2 of 2 items passed, 282 s
   PASS  lvs          11 of 11 items passed, 532 s
   PASS  rtl          7 of 7 items passed, 753 s
   PASS  drc          3 of 3 items passed, 4276 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for rre: run once with --record, and commit it
   SIGNOFF FAIL rre (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The table gives the main figures of the run.

============================================ ====================
Figure                                       Value
============================================ ====================
setup slack, slow corner, func               +1.012 ns
hold slack, fast corner, func and shift      +0.063 ns
clock skew, clock-pin slew (typical)         0.160 ns, 54.6 ps
port skew                                    0.061 ns
power on the workload, typical               24.5 mW
static IR drop                               0.04%
router violations, DRC markers               0, 0
cells placed, cell area                      28,598, 453,039 um2
utilization after the tree and repair        54.76%
longest pass of any bench run                4,143 cycles
mutants, control mutants                     100%, 95%
coverage, lines and branches                 99.5%, 97.3%
============================================ ====================

Notes of the run that limit what it shows:

* The static IR drop feeds each supply over its 105 TopMetal1 pin shapes,
  as a top would. With fewer feed points the drop would be larger.
* The rtl check rests on 20,000 random cycles for 316 of 11,341 compare
  points (interpolator products) and compares with ``scan_en`` at 0.
* DRC and LVS treat the kit's SRAMs as black boxes, and density was not
  checked.
* Power comes from a run without cell delays, so glitch power is left out.
* The block has one level, so flat timing across a hierarchy does not
  apply.

A second whole run with ``--record`` wrote ``runs/signoff.csv`` and gave
SIGNOFF PASS (r09).
