.. ===========================================================================
.. r24_clean_signoff.rst : clean make signoff of both releases
.. ===========================================================================

=======================================
r24 Clean make signoff of release 1.2
=======================================

``make signoff`` ran on a fresh clone of commit 9545537 in a folder beside
the project's own, with an empty build folder and an empty home, in 62
minutes. It rebuilt release 1.1 from synthesis to the filled GDS and its
views and signed it off with ``signoff/rre.toml``, ran the own scripts on
it, and then built the patched sources and cases, the patched netlist, the
ECO on release 1.1's database and its views, signed those off with
``signoff/rre_eco1.toml`` and ran the own scripts on them. The target
ended with status 0.

::

   SIGNOFF PASS rre: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rre_eco1: 32 passed; not applicable: levels, faults

The table gives the main figures. Each equals that of the stepwise build in
the project's folder: both synthesized netlists, both final DEF files and
the three committed views of each release are byte-identical to r19's and
r23's.

=================================== ===================== =====================
Figure                              Release 1.1           Release 1.2
=================================== ===================== =====================
setup, sign-off, slow               +1.110 ns             +0.462 ns
hold, sign-off, fast                +0.087 ns             +0.061 ns
fill timing, setup / hold fast      +0.969 / +0.089 ns    +0.365 / +0.054 ns
loop slack, phase loop              +1.309 ns             +0.819 ns
latency, RTL and final netlist      9 and 10 cycles       9 and 10 cycles
scan shift cycles a chain           530                   621
decap capacitance                   2,195 pF              2,119 pF
integration trial                   112 of 112 nets       112 of 112 nets
=================================== ===================== =====================

Every own script passed on both layouts (34 PASS lines), the density deck
included, and ``make eco-eq`` proved the patched netlist equal to the
patched RTL. The lock check applies in this folder, since the clone stands
beside the lock's folder as the project does.
