.. ===========================================================================
.. r31_clean_signoff.rst : clean make signoff of releases 1.1, 1.2 and 1.3
.. ===========================================================================

===================================================
r31 Clean make signoff of releases 1.1, 1.2 and 1.3
===================================================

``make signoff`` ran on a fresh clone of commit acdec77 in a folder beside
the project's own, with an empty build folder and an empty home, in 82
minutes, while CI ran on another clone for seven of them. It rebuilt
release 1.1 from synthesis to the filled GDS and its views, signed it off
with ``signoff/rre.toml`` and ran the own scripts on it, then built and
signed off release 1.2's ECO on that layout with ``signoff/rre_eco1.toml``,
and last synthesized, laid out and signed off the 133 MHz grade with
``signoff/rre_133.toml`` and ran the own scripts on its layout. The target
ended with status 0.

::

   SIGNOFF PASS rre: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rre_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS rre_133: 32 passed; not applicable: levels, faults

The constraints now take the period and the budgets' shares, and the tree
and scan steps take two settings that only the grade sets. Release 1.1's
synthesized netlist and final DEF, release 1.2's final DEF and the
committed LEF and Liberty files of both came out byte-identical to those of
run r24, and the grade's final DEF and its three committed views equal
those of r30. The record check of each configuration passed against
``runs/signoff.csv``.

=================================== =============== =============== ===============
Figure                              Release 1.1     Release 1.2     Grade
=================================== =============== =============== ===============
period                              8.47 ns         8.47 ns         7.5 ns
setup, sign-off, slow               +1.110 ns       +0.462 ns       +0.416 ns
hold, sign-off, fast                +0.087 ns       +0.061 ns       +0.066 ns
fill timing, setup / hold fast      +0.969 /        +0.365 /        +0.301 /
                                    +0.089 ns       +0.054 ns       +0.084 ns
loop slack, phase loop              +1.309 ns       +0.819 ns       +0.627 ns
latency, RTL and final netlist      9 and 10        9 and 10        9 and 10
power, workload                     24.54 mW        25.26 mW        29.64 mW
scan shift cycles a chain           530             621             543
decap capacitance                   2,195 pF        2,119 pF        2,113 pF
slowest clock tree pin, slow        not measured    not measured    129.5 ps
=================================== =============== =============== ===============

Every own script passed on the three layouts (56 PASS lines), the grade's
clock slew at both corners and in both modes and its LEF against release
1.2's among them. ``make eco-eq`` proved release 1.2's patched netlist
equal to the patched RTL. The lock check applied in this folder, since the
clone stands beside the lock's folder as the project does.
