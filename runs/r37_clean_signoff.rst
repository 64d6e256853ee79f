.. ===========================================================================
.. r37_clean_signoff.rst : clean make signoff of releases 1.1 to 1.4
.. ===========================================================================

==========================================================
r37 Clean make signoff of releases 1.1, 1.2, 1.3 and 1.4
==========================================================

``make signoff`` ran on a fresh clone of commit 3a1fe7a in a folder beside
the project's own, with an empty build folder and an empty home, in 120
minutes, while CI ran on another clone for eleven of them. It rebuilt and
signed off release 1.1, the ECO of release 1.2 and the 133 MHz grade as in
run r31, and last the low-power build: its patched sources, synthesis,
layout and views, the whole sign-off run with ``signoff/rre_lp.toml`` and
its own scripts with both proofs. The target ended with status 0.

::

   SIGNOFF PASS rre: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rre_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS rre_133: 32 passed; not applicable: levels, faults
   SIGNOFF PASS rre_lp: 32 passed; not applicable: levels, faults

The final DEFs of releases 1.1, 1.2 and 1.3 came out byte-identical to
run r31's, and the build's final DEF and its three committed views equal
those of run r36. The record check of each configuration passed against
``runs/signoff.csv``.

=================================== ============ ============ ============ ============
Figure                              Release 1.1  Release 1.2  Grade        Build
=================================== ============ ============ ============ ============
period                              8.47 ns      8.47 ns      7.5 ns       8.47 ns
setup, sign-off, slow               +1.110 ns    +0.462 ns    +0.416 ns    +1.014 ns
hold, sign-off, fast                +0.087 ns    +0.061 ns    +0.066 ns    +0.076 ns
cells after synthesis               24,335       26,071       26,394       26,320
power, workload                     24.54 mW     25.26 mW     29.64 mW     19.29 mW
slowest clock tree pin, slow        163.7 ps     168.9 ps     129.5 ps     130.4 ps
tree pins over 150 ps               15 (open)    79 (open)    0            0
=================================== ============ ============ ============ ============

The own scripts printed 82 PASS lines on the four layouts and no FAIL.
Four lines read OPEN: the clock slew of releases 1.1 and 1.2 at the slow
corner in both modes, where every pin over 150 ps stood at its listed
figure. ``make eco-eq`` proved release 1.2's patched netlist equal to its
RTL, ``make lp-enable-proof`` release 1.2's netlist equal to the RTL with
the build's gates, and ``make lp-vector-proof`` passed its four tasks
(bmc, prove by k-induction, accumulators, cover).
