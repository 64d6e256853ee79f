.. ===========================================================================
.. r16_metal_fill.rst : metal fill to the kit's density rules
.. ===========================================================================

=====================
r16 Metal fill
=====================

The kit's density deck had found Metal2 to Metal5 at 6 to 19% against 35%,
with 8 failing 800 um windows each, and TopMetal1 at 8.6% against 25% (r13).
The LEF closes Metal1 to TopMetal1 over the die, so the block must carry
its own fill. The fill is drawn by a stage after the ECO, with the
keep-outs and shapes of datasheet 12.7, and this run measured it on the
layout of commit 6acecf5 (``make final``, ``make views``, ``make density``,
``make fill-timing``).

The first fill came from the router's own fill command. It places its
shapes on a fixed lattice, and with the same keep-outs the kit's deck still
found Metal2 at 34.05% and Metal3 at 34.79%, and the window at x 400 to
1,200 um and y 0 to 800 um at 23.9% on Metal2. The densest of its settings
filled at most 24.6% of the die on Metal2, and the logic in the middle of
the die stayed at 10 to 17% in 20 um tiles, although 22% of that area lies
0.84 um or more from any wire. The fill is therefore drawn by a KLayout
script on the free area, largest shapes first, each size filling what the
larger ones left, and the router loads the shapes into its database. A
first try with 10 x 20 um TopMetal1 shapes broke TM1Fil.a1, which bounds
both sides of a shape at 10 um, so TopMetal1 takes 10 x 10 um and smaller.

The stage drew these shapes. Metal1 gets few, because the cell rows cover
most of the core and fill keeps off every cell.

========= ======== =========
Layer     Shapes   Keep-out
========= ======== =========
Metal1    4,110    0.84 um
Metal2    56,303   0.84 um
Metal3    50,690   0.84 um
Metal4    54,907   0.84 um
Metal5    120,386  0.84 um
TopMetal1 6,390    3 um
========= ======== =========

The deck then gave these figures. Every layer from Activ to TopMetal1 lies
within its limits over the die and in every window, and only TM2.c, the
global minimum of TopMetal2, fails. TopMetal2 is the top's layer.

=========== ========= ========= ================ ================
Layer       r13       r16       Least window     Largest window
=========== ========= ========= ================ ================
Activ       36.27%    36.25%    35.50%           38.57%
GatPoly     24.83%    24.82%    no window rule   no window rule
Metal1      38.11%    41.95%    41.67%           42.79%
Metal2      15.47%    38.22%    26.77%           40.02%
Metal3      17.81%    39.44%    28.35%           41.15%
Metal4      18.63%    43.28%    32.12%           43.04%
Metal5      6.38%     42.39%    34.14%           42.20%
TopMetal1   8.62%     38.15%    no window rule   no window rule
TopMetal2   0.00%     0.00%     no window rule   no window rule
=========== ========= ========= ================ ================

::

   Violated rules are : {'TM2.c'}
   top   TM2.c      1, TopMetal2 is filled by the top
   PASS

The windows are the deck's 800 um windows at a 400 um step with a last row
and column flush with the die, measured by ``scripts/check_density.py``,
since the deck reports only the windows that fail. The least Metal2 window
keeps 1.8 points over the minimum. The kit's metal and fill rule tables
(Metal1, Metaln, Metaln filler, TopMetal1, TopMetal1 filler) ran on the
filled GDS apart from sign-off and found nothing.

Sign-off extracts with OpenROAD, which does not read the fill: a filled DEF
and an unfilled one gave the same 191.43 pF in total. The router's
extraction does read it, and the views' SPEF files come from it. With the
fill the capacitance of all nets rose 5.8%, that of the 758 clock nets
2.5% (9.8% on the worst, a gated clock net), and that of the median signal
net 2.3%. The largest rise was 25 fF on ``scan_in[1]``. The table gives
the worst slack of ``make fill-timing`` on the unfilled routed database
(5_4_eco) and on the filled one, with the same extraction scaled by 1.12
and 0.88.

============================== ============ ============ ===========================================
Check                          Without fill With fill    Worst endpoint, without and with fill
============================== ============ ============ ===========================================
setup, slow, ``func``          +0.997 ns    +0.969 ns    ``u_equalizer.accumulator[110]`` in both
hold, slow, ``func``           +0.333 ns    +0.336 ns    ``u_control.window_first[4]``, ``[2]``
hold, fast, ``func``           +0.084 ns    +0.089 ns    ``u_capture.pair_data[12]`` in both
setup, slow, ``shift``         +26.943 ns   +26.929 ns   ``u_control.running`` in both
============================== ============ ============ ===========================================

The worst setup path runs from ``u_regs.eq_shift[1]`` through the
equalizer's update to its accumulator. The fill slows it by 43 ps and the
clock at its end arrives 15 ps later.

::

   without fill   data arrival 8.267 ns   required 9.263 ns   slack +0.997 ns
   with fill      data arrival 8.310 ns   required 9.278 ns   slack +0.969 ns

``make fill-timing-bad`` sets the period to 7 ns and fails with -0.501 ns
on 480 endpoints. ``make density-bad`` strips the Metal2 to Metal5 fill from
a copy of the GDS, and the density check failed on it as it must:

::

   fail  M2.j       1
   fail  M2Fil.h    8
   error: density rules broken: M2.j, M3.j, M4.j, M5.j, M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h

Whether the router's extraction takes the fill as grounded or as floating
metal was not read from it, and the figures are those that it gives.
