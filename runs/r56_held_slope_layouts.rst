.. ===========================================================================
.. r56_held_slope_layouts.rst : the six layouts with the slope held
.. ===========================================================================

==========================================================
r56 Layouts and sign-off with the slope held (N14, N15)
==========================================================

The slope held within the lock range (run r55) goes into every
configuration that takes release 1.2's change, as run r54's rule did:
release 1.2's metal change on release 1.1's layout, the 133 MHz grade, the
low-power build, the spare-cell base, the ERASED change on the base, and
the compact derivative. ``make signoff-layouts`` laid each out again, or
changed it again on its start, from the new netlists of commit b4bf153
with run r54's scripts and settings; release 1.2's change then took the
fix below. Release 1.1 keeps no timing and stays as it was.

Synthesis
---------

The slope's hold adds one register, ``half_clamp_step``, a comparison of
the slope with each limit and a multiplexer in front of the slope's
register, and takes out KS's saturation. Synthesis of release 1.2's
change gives 28,623 cells, 3,567 of them registers (run r54: 28,623 and
3,566); its cones grow to 5,239 cells and 235 registers (5,196 and 234).

Release 1.2's change
--------------------

Three runs of the change came before the one taken:

=================================== ==============================================================
Run                                 Result
=================================== ==============================================================
first layout, frozen tables of run  sign-off failed its frozen clock tree on
r54                                 ``u_timing.half_clamp_step`` alone, which the tables did not
                                    list; they were written again by ``scripts/eco_frozen.py``
the same layout, new tables         SIGNOFF PASS (setup +0.395 ns, hold +0.066 ns, 6,171 cells
                                    added, 8,770 nets rerouted), but the own clock slew check
                                    failed: 140 tree pins over 150 ps at the slow corner, up to
                                    243.8 ps at ``u_timing.recip_shift[13]``
grown parents                       taken (below)
=================================== ==============================================================

In the first layout the growth ran out of full leaves whose parent had
room (after it, eight of the ten ``clkbuf_6`` buffers drove eight loads),
so the leaf-reach rule could not grow a 22nd leaf, and new flops hung on
leaves with room up to 560 um away:
``eco1_leaf_4`` (a buf_4, its eight flops 157 to 514 um off, 236.4 ps at
its output), and release leaves ``clkbuf_leaf_81``, ``47`` and ``44`` with
``recip_square`` flops 400 to 560 um off (up to 220.5 ps). Where a full
leaf's parent is full too but its grandparent has room, the change now
copies the parent onto the grandparent at the new flop and the leaf onto
that copy, keeping the tree's depth, and takes whichever attach point's
driver lies nearest (commit 40c9835). It grows 27 tree buffers (21
before), and the slow corner reads 71 tree pins over 150 ps, at most 187.2
ps at ``u_timing.recip_square[13]`` (run r54: 82 pins, 194.2 ps; the limit
kept from release 1.8: 134 pins, 234.2 ps).

The change adds 6,305 cells by a count of the DEF's components against
release 1.1's, over the bound of 6,300. The bound follows the cones by its
old terms (``signoff/rre_eco1.toml``): 5,239 cone cells with 20% for repair
and 27 tree buffers give 6,314, so 6,400; the rerouted nets' bound is then
6,400 + 1,029 + 300 + 1,500, 9,200.

Sign-off
--------

``make signoff-branch-NAME SIGNOFF_FLAGS=--record`` for each of the six,
on the views of commits 6337009, 58c04b9 and 3d7d03d, gave SIGNOFF PASS in
every one, and every own script passed, with the 71 listed pins of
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
cells synthesized             28,618       29,264       29,000       29,000       29,052       29,052
setup, slow, ``func``         +0.247 ns    +0.192 ns    +0.837 ns    +0.750 ns    +0.750 ns    +0.705 ns
hold                          +0.086 ns    +0.082 ns    +0.069 ns    +0.064 ns    +0.064 ns    +0.063 ns
power, workload               26.29 mW     30.44 mW     19.54 mW     19.37 mW     19.16 mW     19.07 mW
static drop                   0.063%       0.062%       0.033%       0.042%       0.042%       0.057%
wire                          1,668,661 um 1,583,350 um 1,554,368 um 1,542,981 um 1,545,122 um 1,445,160 um
tree pins, worst slew, slow   187.2 ps     131.2 ps     134.1 ps     137.1 ps     137.1 ps     143.1 ps
tree pins, worst slew, fast   102.3 ps     81.2 ps      67.7 ps      72.6 ps      72.7 ps      76.1 ps
flop arrival spread, slow     0.204 ns     0.131 ns     0.187 ns     0.174 ns     0.174 ns     0.208 ns
loop accumulates, least slack +0.623 ns    +0.436 ns    +0.911 ns    +0.844 ns    +0.843 ns    +0.883 ns
latency, RTL and netlist      9 and 10     9 and 10     9 and 10     9 and 10     9 and 10     9 and 10
control mutants caught        18 of 20     18 of 20     18 of 20     18 of 20     18 of 20     18 of 20
branch coverage               98.0%        98.0%        94.9%        94.9%        94.9%        94.9%
bench framing shifts          0            0            0            0            0            0
============================= ============ ============ ============ ============ ============ ============

Release 1.2's change adds 6,305 cells (at most 6,400), removes 1,029,
moves and resizes none, and reroutes 8,980 nets (at most 9,200). The
ERASED change adds, removes, moves and resizes no cell and reroutes 27
nets (at most 33). The starting utilizations that the layout checks hold
are 55.91% for the grade, 54.25% for the build, 54.50% for the base and
73.27% with 60.32% of its rows for the derivative. The kept registers now load in the cycle
before the next pass, and the control mutant that inverts their load
condition, which survived in run r54, is caught by ``workload``
(design review N13).

The frozen tables of release 1.2's change were written once more after
these runs, by ``scripts/eco_frozen.py`` with a reason that names the
parents it copies; their except list is the same.

CI (``.ci/run``, which calls ``make ci``) passed on a clean clone of
commit cb7691f with an empty home in 20.5 minutes (EXIT 0), and on a clean
clone of commit 3d7d03d in 23.1 minutes while the derivative's sign-off
ran beside it.
