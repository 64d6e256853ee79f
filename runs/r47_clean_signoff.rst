.. ===========================================================================
.. r47_clean_signoff.rst : clean make signoff of releases 1.1 to 1.6
.. ===========================================================================

===================================================================
r47 Clean make signoff of releases 1.1 to 1.6, seven configurations
===================================================================

``make signoff`` ran on a fresh clone of commit fbeca03 in a folder under
``/var/cache``, with an empty build folder and an empty home, in 113
minutes, against 184 minutes for six configurations in run r41. Its first
part built every synthesis, patched copy, case set and final layout one at
a time in 17 minutes. Its second part then signed off the seven
configurations three at a time on 4 threads each, and the target ended
with status 0.

::

   compact   27 min  passed  SIGNOFF PASS rre_compact: 30 passed; not applicable: lock, frozen, levels, faults
   spare     35 min  passed  SIGNOFF PASS rre_spare: 31 passed; not applicable: lock, levels, faults
   lp        41 min  passed  SIGNOFF PASS rre_lp: 31 passed; not applicable: lock, levels, faults
   eco2      34 min  passed  SIGNOFF PASS rre_eco2: 31 passed; not applicable: lock, levels, faults
   eco1      32 min  passed  SIGNOFF PASS rre_eco1: 31 passed; not applicable: lock, levels, faults
   g133      33 min  passed  SIGNOFF PASS rre_133: 31 passed; not applicable: lock, levels, faults
   rre       34 min  passed  SIGNOFF PASS rre: 30 passed; not applicable: lock, frozen, levels, faults
   make signoff passed in: lp spare compact eco2 eco1 g133 rre

The own scripts printed 150 PASS lines and no FAIL, 22 of them on the
derivative. The four OPEN lines are the clock slew of releases 1.1 and 1.2
at both modes, each pin at or under its listed figure
(``signoff/pending``). Each configuration's view, record and, where it has
one, frozen check passed.

The clone lay outside the project's parent folder, where the lock is kept,
so the sign-off command found no lock and gave its lock check as not
applicable. ``signoff lock`` in the working checkout at the same content
gave LOCK PASS (149 locked files, no pending row off the list).

The final DEFs and netlists of releases 1.1 to 1.4 and of the base came
out byte-identical to run r41's, those of the ECO equal to run r43's, and
those of the derivative equal to run r45's. The GDS files of the
derivative differ from run r45's only in their header's dates.

Peak memory was not logged. ``free`` read 29 GB in use with three sign-off
runs going, of 47 GB.
