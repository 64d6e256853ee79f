.. ===========================================================================
.. r52_late_fit_layouts.rst : the six layouts with the late line fit
.. ===========================================================================

=====================================================
r52 Layouts and sign-off with the late line fit (N1)
=====================================================

The late line fit (run r51) goes into every configuration that takes
release 1.2's change: release 1.2's metal change on release 1.1's layout,
the 133 MHz grade, the low-power build, the spare-cell base, the ERASED
change on the base, and the compact derivative. Each was laid out again,
or changed again on its start, from the new netlists with release 1.7's
scripts and settings but for the fixes below. Release 1.1 has no kept
timing and stays as it was.

Block sums, then block means
----------------------------

The first RTL of the rule kept the last five block sums of 31 bits, 62
registers more than release 1.7. Release 1.2's change then stopped at
placement::

   Error: eco_change.tcl, 853 no leaf with room for u_timing.sums\[92\]$_DFFE_PP0P_/CLK, and no full leaf whose parent has room

The unit keeps the means of the last five blocks instead (21 bits), 12
registers more than release 1.7, and its fit narrows from 37 to 26 bits.
Synthesis of the low-power build gives 26,540 cells against release 1.7's
27,794, and each fresh layout starts lower: the grade at 54.65%, the build
at 53.17%, the base at 53.42% and the derivative at 71.81% with 57.28% of
its rows. The layout checks of the build and the derivative missed their
old figures by more than the half point that they allow and now hold
these.

The ERASED change
-----------------

On the new base the change stopped on its STATUS write select::

   Error: eco_spare.tcl, 273 STATUS write select _00792_ reads 0 on a STATUS access and 0 on another

No net is common to the next state of sticky flags 1 to 4 any more: flags
1 and 2 read a NOR2 that is the write select (``_15650_``), while flags 3
and 4 AND the STATUS address decode (``_09154_``) with the write in their
own gates. The one common net, ``_00792_``, decodes writes to addresses 0
to 63. Every net that flags 1 to 4 read within three gates is now
evaluated from the cells' Liberty functions over all 128 addresses, read
and write, and a net that is 1 on a STATUS write alone is the select. The
change took ``_15650_`` and touched 25 nets, 8 of them new.

Release 1.2's change and its tree
---------------------------------

The change placed its 219 registers with 16 leaf buffers, and the own
clock slew check then gave 255 tree pins over 150 ps at the slow corner,
at most 263.2 ps, worse than release 1.7's 253.8 ps: ``u_timing.means[57]``
and ``[58]`` hung on ``clknet_leaf_83_core_clk``, a buf_4 with 8 loads at
x = 1,629.6 um, 720 um from them, the nearest leaf with room. A new flop
whose nearest clock leaf with room lies beyond 150 um now takes a copy of
the nearest full leaf's buffer at the flop, where that leaf's parent has
room (19 leaf buffers). Then:

================================= ================== ==================
Figure                            first placement    leaf within 150 um
================================= ================== ==================
tree pins over 150 ps, slow       255, at most 263.2 134, at most 234.2
                                  ps                 ps
setup, slow, change's reports     +0.863 ns          +0.585 ns
hold, fast, change's reports      +0.031 ns          +0.067 ns
register arrival spread, slow     0.272 ns           0.232 ns
================================= ================== ==================

A run of sign-off's clock check alone then passed at the typical corner
and reported nothing under the pending row of release 1.7::

   FAIL  clocks       16 of 17 items passed, 226 s
           fail pending/slew/*: nothing fails under the pending row rre_eco1:clocks:slew/*: remove the row

The row was removed, and ``signoff/clock_slew_open_rre_eco1.tsv`` lists
the 134 slow-corner pins of the new layout (the fast corner has none).

The 133 MHz grade
-----------------

The grade's first layout signed off, but its own clock slew check failed
at the slow corner::

   error: 9 tree pins over the limit: {clkbuf_leaf_0__00321_/A 158.1 ps} {clkbuf_leaf_0__00328_/A 160.3 ps} {clkbuf_leaf_0__00332_/A 159.4 ps} {clkbuf_leaf_1__00321_/A 158.2 ps} {clkbuf_leaf_1__00328_/A 160.3 ps}

Three clock gates (``u_canceller.u_target_gate``, ``u_timing.u_integral_gate``
and ``u_timing.u_phase_gate``) each drove two leaf buffers, the case that
the derivative met in run r50. The grade now runs the derivative's
``compact/clock_tree.tcl`` after its tree, which gave those three gates a
buf_8 each, and sets CLOCK_SLEW_REPAIR to 115 ps as the low-power build
does, which moved both roots to their pins and upsized 8 trunk buffers.
Its worst tree pin then reads 130.8 ps at the slow corner and 60.1 ps at
the fast one, and the layout was signed off again.

Results
-------

``make signoff-branch-NAME SIGNOFF_FLAGS=--record`` for each of the six,
on the views of commit c3ccccb (the grade's of 6d942f9), gave SIGNOFF PASS
for every one, and every own script passed, with the 134 listed pins of
release 1.2's change OPEN at the slow corner::

   SIGNOFF PASS rre_eco1: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS rre_133: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS rre_lp: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS rre_spare: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS rre_eco2: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS rre_compact: 30 passed; not applicable: frozen, levels, faults, record

Figures of sign-off and the own scripts:

============================= ============ ============ ============ ============ ============ ============
Figure                        Release 1.2  Grade        Build        Base         ERASED       Derivative
============================= ============ ============ ============ ============ ============ ============
sign-off                      pass         pass         pass         pass         pass         pass
cells synthesized             26,381       26,728       26,540       26,540       26,719       26,719
setup, slow, ``func``         +0.527 ns    +0.219 ns    +1.101 ns    +0.943 ns    +0.943 ns    +0.799 ns
hold                          +0.061 ns    +0.065 ns    +0.083 ns    +0.062 ns    +0.063 ns    +0.042 ns
power, workload               26.25 mW     30.88 mW     19.36 mW     19.31 mW     19.10 mW     18.93 mW
static drop                   0.064%       0.138%       0.060%       0.041%       0.041%       0.060%
wire                          1,551,387 um 1,511,238 um 1,440,808 um 1,459,313 um 1,461,384 um 1,355,129 um
tree pins, worst slew, slow   234.2 ps     130.8 ps     130.9 ps     140.0 ps     140.0 ps     137.8 ps
tree pins, worst slew, fast   135.7 ps     60.1 ps      62.4 ps      79.4 ps      79.5 ps      69.0 ps
flop arrival spread, slow     0.245 ns     0.164 ns     0.147 ns     0.272 ns     0.272 ns     0.469 ns
loop accumulates, least slack +0.663 ns    +0.272 ns    +1.170 ns    +1.068 ns    +1.068 ns    +0.957 ns
latency, RTL and netlist      9 and 10     9 and 10     9 and 10     9 and 10     9 and 10     9 and 10
bench framing shifts          0            0            0            0            0            0
============================= ============ ============ ============ ============ ============ ============

Release 1.2's change adds 3,448 cells (at most 5,100), removes 1,029 (at
most 1,029), moves and resizes none, and reroutes 5,457 nets (at most
7,600); the ERASED change adds, removes, moves and resizes no cell and
reroutes 27 nets (at most 33). CI passed on a clean clone of commit 6d942f9
in 17.6 minutes, with an empty home.
