.. ===========================================================================
.. r32_g133_release.rst : release run of the 133 MHz grade
.. ===========================================================================

====================================
r32 Release run of the 133 MHz grade
====================================

``signoff run signoff/rre_133.toml --release`` ran in the clone of r31, on
its layout of the grade, in 9 minutes.

::

   SIGNOFF PASS rre_133: 32 passed; not applicable: levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

Nothing was open: ``signoff/pending`` holds no row, and no locked limit was
found to misstate the requirements. The release rule left the kit's extra
DRC rules out, which passed in the whole run of r31 on the same GDS. The
figures equal those of r30 and r31 (setup +0.416 ns, hold +0.066 ns,
29.64 mW), and the record check passed with 17 figures against
``runs/signoff.csv``.
