.. ===========================================================================
.. r20_release.rst : release run of the sign-off command on release 1.1
.. ===========================================================================

=================
r20 Release run
=================

``signoff run signoff/rre.toml --release`` ran on the build of r19 (commit
6acecf5) in 13 minutes, into an output folder of its own. The project holds
no ``signoff/pending`` file, so nothing was open, and the run gave SIGNOFF
PASS.

::

   PASS  drc          3 of 3 items passed, 750 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  routing      6 of 6 items passed, 786 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rre: 31 passed; not applicable: frozen, levels, faults

A release leaves the kit's extra DRC rules out for a design of this size.
They ran, clean, in the whole run of r19. Every figure of the release run
equals that of r19. Neither run checks density. The kit's density deck
passed on the same GDS in r19 (``make density``).
