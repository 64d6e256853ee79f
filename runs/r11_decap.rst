.. ===========================================================================
.. r11_decap.rst : decoupling cells before detailed routing
.. ===========================================================================

=====================================
r11 Decoupling cells in the free rows
=====================================

The layouts up to r09 held no decap cells. The flow's fill step after
routing had placed them first, and the kit's deck then reported M1.b
spacing faults between their Metal1 plates and the router's wires, so the
settings were reduced to plain fill. After repair the cells and macros
fill 54.8% of the core, so most rows held fill only and the rails carried
no decoupling.

``flow/decap.tcl`` now runs before detailed routing and fills every free
row with ``sg13g2_decap_8`` and ``sg13g2_decap_4``, closing the narrower
gaps with fill cells in the same call, since the placer stops on a gap that
its cells can't fill. The router then sees the plates as obstructions. The
ECO, which removes and replaces the fillers around its repairs, places the
same cells again before its own routing, and the fill step after routing
finds no gap left.

The flow of commit 92cc4e9 with this change (run in steps into a separate
build folder) gave the figures below. The sign-off command judged that
layout with ``--only placement,slack,electrical,clocks,power,ir,routing,
antenna,grid``, and the kit's Metal1 rules (``run_drc.py --table=metal1``)
ran on its GDS.

========================= ================= =================
Figure                    r09, no decap     With decap
========================= ================= =================
decap cells               0                 64,025
decap area                0                 789,000 um2
fill cells                228,948           10,794
router DRC markers        0                 0
Metal1 rules incl. M1.b   clean (whole run) clean
setup WNS slow            +1.012 ns         +0.984 ns
hold WNS fast             +0.063 ns         +0.089 ns
static drop VDD           0.039%            0.045%
leakage power             0.008 mW          0.056 mW
total power (workload)    24.49 mW          24.40 mW
========================= ================= =================

The ECO ran on this layout, since hold at the fast corner read 0.047 ns
after routing against its margin of 0.05 ns, and touched 31 nets. The
static drop is computed from the cells' average currents, which decap cells
don't change, so the table shows no gain from them. Their effect is on the
dynamic drop, which no check of this project measures. The sign-off's
cell area leaves decap and fill cells out, so its recorded figures moved
by less than the record check's tolerance and ``runs/signoff.csv`` was not
rewritten. The whole deck, with every rule, runs in the clean sign-off run.
