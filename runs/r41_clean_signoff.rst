.. ===========================================================================
.. r41_clean_signoff.rst : clean make signoff of releases 1.1 to 1.5
.. ===========================================================================

===============================================================
r41 Clean make signoff of releases 1.1 to 1.5, six configurations
===============================================================

``make signoff`` ran on a fresh clone of commit 9b4221d in a folder beside
the project's own, with an empty build folder and an empty home, in 184
minutes. It rebuilt and signed off release 1.1, the ECO of release 1.2,
the 133 MHz grade and the low-power build as in run r37, then the
spare-cell base (synthesis of the build's sources, layout, views, sign-off
and its own scripts with the spare report and the spacing proof) and last
the ERASED change made in metal on the base (patched sources and cases,
synthesis of the patched RTL, the ECO stage, views, sign-off and its own
scripts). The target ended with status 0.

::

   SIGNOFF PASS rre: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS rre_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS rre_133: 32 passed; not applicable: levels, faults
   SIGNOFF PASS rre_lp: 32 passed; not applicable: levels, faults
   SIGNOFF PASS rre_spare: 32 passed; not applicable: levels, faults
   SIGNOFF PASS rre_eco2: 32 passed; not applicable: levels, faults

The own scripts printed 128 PASS lines and no FAIL. The four OPEN lines
are the clock slew of releases 1.1 and 1.2 at both modes, each pin at or
under its listed figure (``signoff/pending``).

The final DEFs and netlists of releases 1.1 to 1.4 came out byte-identical
to run r37's, and their GDS files equal record for record but for the
dates of the library and its cells. The base's and the ECO's final DEFs
and netlists equal those of runs r39 and r40, their GDS files but for the
dates, and their committed views equal the rebuilt ones. The record check
of each configuration passed against ``runs/signoff.csv``.

The tool-by-tool times were not kept apart. The base and the ECO added
about 65 minutes to run r37's 120, most of it in their sign-off runs.
