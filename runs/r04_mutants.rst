.. ===========================================================================
.. r04_mutants.rst : first mutant run and the tests that answered it
.. ===========================================================================

=========================================
r04 and r05 Mutants of the first bench
=========================================

The sign-off command's mutant check on the first passing bench caught 24 of
30 mutants over all modules (85% needed) and 17 of 20 in control logic.

::

   FAIL  mutants      1 of 2 items passed, 134 s
         fail all: 80 % (at least 85), 24 of 30 caught

The survivors showed what no case exercised: a t1 with bit 1 set, the top
rail of the integral, a last word of six bits, a non-default TARGET_INIT,
the best-state scan with a mismatched target, and READ_VALID after a ring
write. A settings case now writes every register away from its reset value,
the 1/128 cases drive the integral into its rails, and the bench checks the
status frame around writes and reads and resets in scan mode.

====== ================ ================ ========= ===========
Run    All modules      Control logic    Lines     Branches
====== ================ ================ ========= ===========
r04    24 of 30         17 of 20         96.6%     93.8%
r05    30 of 30         19 of 20         99.5%     97.3%
====== ================ ================ ========= ===========

The one control survivor changes ``passes_left`` only after the last pass has
been decided, and the next ``seq_start`` reloads it before any use, so no
port can show it.
