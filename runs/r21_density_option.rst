.. ===========================================================================
.. r21_density_option.rst : the sign-off command's density option
.. ===========================================================================

==============================
r21 Sign-off density option
==============================

The sign-off command runs the kit's density rules only when ``density =
true`` stands under ``[decks]``, and its help names no layer that a block
may leave to the top. To see whether the option can judge this block, whose
TopMetal2 belongs to the top, a configuration that includes
``signoff/rre.toml`` and adds only that option ran with ``--only drc`` on
the layout of r19, outside the committed configuration, in 19 minutes.

::

   FAIL  drc          3 of 4 items passed, 1130 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (893.04, 597.24) in rre

Every other rule of the kit's deck, density rules included, passed, and the
deck's own log gave the same densities as ``make density``. The option holds
TopMetal2 to the kit's 25% minimum, which a block that leaves TopMetal2 to
the top cannot meet, and it has no setting to leave a layer out. It is
therefore off in ``signoff/rre.toml``. The table gives what checks each
part of the layout rules in release 1.1.

========================================== ===========================================
Rules                                      Checked by
========================================== ===========================================
the kit's main and extra DRC rules         sign-off ``drc`` (r19), main rules in r20
LVS, fill shapes included                  sign-off ``lvs`` (r19, r20)
density of Activ to TopMetal1, all windows ``make density`` (r19), and this run
TopMetal2 density                          the top, over the whole chip
TM2.bR of the top's straps                 the integration trial (r18, r19)
========================================== ===========================================
