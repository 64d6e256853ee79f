.. ===========================================================================
.. r15_release.rst : release run of the sign-off command
.. ===========================================================================

=================
r15 Release run
=================

``signoff run signoff/rre.toml --release`` ran on the build of r14 (commit
6ad3d78) in 16 minutes. The project holds no ``signoff/pending`` file, so
nothing was open, and the run gave SIGNOFF PASS.

::

   PASS  drc          3 of 3 items passed, 457 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          7 of 7 items passed, 981 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rre: 31 passed; not applicable: frozen, levels, faults

A release leaves the kit's extra DRC rules out for a design of this size.
They ran, clean, in the whole run of r14. Every figure of the release run
equals that of r14. The kit's density rules, which neither run checks,
are not met (r13).
