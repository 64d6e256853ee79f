.. ===========================================================================
.. r09_signoff_record.rst : recorded whole sign-off run
.. ===========================================================================

=====================================
r09 Recorded whole sign-off run
=====================================

The layout of r07 was judged again by a whole ``signoff run signoff/rre.toml
--record`` on 12 cores in 69 minutes. The run wrote its main figures to
``runs/signoff.csv``, which later runs compare with, and every other check
passed with the same figures as r07.

::

   PASS  drc          3 of 3 items passed, 4118 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own scripts of r08 passed on the same layout. The run judged the GDS
built by the flow of commit e5ee3a0; the frozen outline of commit 6d8638f
gives the same core and die, which the layout check confirmed. ``make
signoff`` has not been run from a clean checkout in one command, so the
rebuild from synthesis to GDS inside it is the flow that CI and r07 ran
in steps.
