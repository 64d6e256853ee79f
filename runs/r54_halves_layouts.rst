.. ===========================================================================
.. r54_halves_layouts.rst : the six layouts with the line through the halves
.. ===========================================================================

===============================================================
r54 Layouts and sign-off with the line through the halves (N10)
===============================================================

The line through the halves (run r53) goes into every configuration that
takes release 1.2's change: release 1.2's metal change on release 1.1's
layout, the 133 MHz grade, the low-power build, the spare-cell base, the
ERASED change on the base, and the compact derivative. Each was laid out
again, or changed again on its start, from the new netlists with release
1.8's scripts and settings but for the fixes below. Release 1.1 has no
kept timing and stays as it was.

Synthesis
---------

The rule was first written beside release 1.8's unit, keeping release
1.8's line where it lay straight, with a multiplier step each for the
mean, the rise and the slope: synthesis of release 1.2's change gave
32,825 cells and a path from the window length through the line's
distance into the multiplier 1.67 ns over the period. With the distance
held in a register and the slope formed from R2 in one step it gave
30,429 cells, and without release 1.8's unit 28,850. The RTL taken gives
28,623 cells, 3,566 of them registers, against release 1.8's 26,381
(``make eco-synth``).

Release 1.2's change
--------------------

The change's cones grow to 5,196 cells and 234 registers. Three layouts
of the change came before the one taken:

================================ ========================================================
Layout                           Result
================================ ========================================================
term shifted before the          setup -0.621 ns at the slow corner after repair, from
multiplier                       ``u_timing.half_place[3]`` through the term's shift and
                                 the multiplier into ``u_timing.kept_line[13]``
term held in a register of its   stopped at placement: no leaf with room for a clock
own (24 flops)                   pin of ``u_timing.updates``, and no full leaf whose
                                 parent has room
term loaded into its result's    setup -0.279 ns, from ``u_timing.half_slope_step``
register                         through the multiplier and the line's saturation into
                                 ``u_timing.kept_line[4]``
the line into the mean's         setup +0.304 ns and hold +0.187 ns; 89 tree pins over
register, saturated a cycle      150 ps at the slow corner, at most 244.2 ps at
later                            ``eco1_leaf_12/A``
================================ ========================================================

Five of the change's 20 grown leaves (``eco1_leaf_9`` to ``13``) were
buf_16 copies of full leaves on one buf_8 parent, ``clkbuf_6_9__f_core_clk``,
386 to 680 um away. Taking the full leaf whose parent's driver lies nearest
the new flop did not move them: 98 pins over 150 ps, at most 239.0 ps at
``eco1_leaf_11/A`` and ``eco1_leaf_12/A``. A buf_16 leaf is now
copied as a buf_8, which drives the few flops of a new leaf as well
(``flow/eco_change.tcl``). Then:

================================= ================== ================== ==================
Figure                            nearest full leaf  parent nearest     buf_8 copies
================================= ================== ================== ==================
tree pins over 150 ps, slow       89, at most 244.2  98, at most 239.0  82, at most 194.2
                                  ps                 ps                 ps
setup, slow, change's reports     +0.304 ns          +0.173 ns          +0.254 ns
hold, slow, change's reports      +0.187 ns          +0.227 ns          +0.265 ns
================================= ================== ================== ==================

Sign-off
--------

``make signoff-branch-NAME SIGNOFF_FLAGS=--record`` for each of the six,
on the views of commit 6ef77c8 (the derivative's Liberty files of commit
969662e), gave SIGNOFF PASS in every one, and every own script passed,
with the 82 listed pins of release 1.2's change OPEN at the slow corner::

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
cells synthesized             28,618       29,102       28,982       28,982       28,872       28,872
setup, slow, ``func``         +0.133 ns    +0.243 ns    +0.979 ns    +0.972 ns    +0.972 ns    +0.522 ns
hold                          +0.073 ns    +0.040 ns    +0.086 ns    +0.064 ns    +0.064 ns    +0.039 ns
power, workload               26.29 mW     30.81 mW     19.45 mW     19.77 mW     19.56 mW     19.08 mW
static drop                   0.064%       0.054%       0.064%       0.052%       0.051%       0.074%
wire                          1,662,869 um 1,608,298 um 1,523,460 um 1,554,697 um 1,556,943 um 1,438,749 um
tree pins, worst slew, slow   194.2 ps     131.2 ps     134.2 ps     146.2 ps     146.2 ps     135.3 ps
tree pins, worst slew, fast   101.6 ps     70.3 ps      67.9 ps      83.9 ps      83.9 ps      70.8 ps
flop arrival spread, slow     0.248 ns     0.117 ns     0.168 ns     0.439 ns     0.439 ns     0.326 ns
loop accumulates, least slack +0.813 ns    +0.362 ns    +1.005 ns    +1.063 ns    +1.063 ns    +0.762 ns
latency, RTL and netlist      9 and 10     9 and 10     9 and 10     9 and 10     9 and 10     9 and 10
bench framing shifts          0            0            0            0            0            0
============================= ============ ============ ============ ============ ============ ============

Release 1.2's change failed its first sign-off run on one goal alone,
8,826 rerouted nets against the bound of 7,600 kept from the framing
repair; the bound follows the added cells by its old terms, 9,100 (commit
f9a71fe), and the run above is the second. It adds 6,258 cells (at most
6,300), removes 1,029, moves and resizes none. The ERASED change adds,
removes, moves and resizes no cell and reroutes 26 nets (at most 33).

The derivative's own density check failed on the first layout, with
Metal2 at 34.98% and Metal3 at 34.78% of the die against the kit's 35%.
Metal3 fill now keeps 0.45 um from other shapes and Metal2 fill 0.45 um
from other fill (``compact/metal_fill.json``, commit 39a00e7); the fill
and the views alone were built again, Metal2 holds 35.79% and Metal3
38.00%, and the derivative was signed off again. Its first sign-off run had
also failed on the ERASED change's cases, which a make had not yet
written (the source-copy item of release 1.6); ``make eco2-cases`` wrote
them before the second.

Two sign-off runs, of release 1.2's change and the base, ended early with
the derivative's first run, whose process group they shared, and were run
again; their figures are those of the runs that ended.

CI passed on a clean clone of commit 969662e in 16.1 minutes, with an
empty home, while the derivative's sign-off ran beside it (EXIT 0).
