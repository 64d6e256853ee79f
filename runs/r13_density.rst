.. ===========================================================================
.. r13_density.rst : the kit's density deck on the final GDS
.. ===========================================================================

=============================
r13 Density of the final GDS
=============================

The sign-off command's DRC leaves the kit's density rules out, so the
kit's density deck was run on its own on the GDS of the clean sign-off run
(r12, commit e0bc798), with ``run_drc.py --density_only`` on four threads in
5 minutes. The same deck on the GDS of r09, which held no decap cells, had
found every layer from Activ to TopMetal1 below its minimum.

The table gives the density of each layer over the die and the 800 x 800 um
windows below 25% (rules MnFil.h). Windows are counted only on Metal1 to
Metal5.

============ ========== ========== ============= ==================
Layer        r09        r12        Minimum       Windows below 25%
============ ========== ========== ============= ==================
Activ        28.64%     36.27%     35%           -
GatPoly      18.77%     24.83%     15%           -
Metal1       25.54%     38.11%     35%           0 (2 in r09)
Metal2       15.43%     15.47%     35%           8
Metal3       17.86%     17.81%     35%           8
Metal4       18.43%     18.63%     35%           8
Metal5       6.68%      6.38%      35%           8
TopMetal1    8.62%      8.62%      25%           -
TopMetal2    0.00%      0.00%      25%           -
============ ========== ========== ============= ==================

::

   Violated rules are : {'TM1.c', 'TM2.c', 'M5Fil.h', 'M2.j', 'M4.j', 'M5.j',
                         'M3.j', 'M2Fil.h', 'M4Fil.h', 'M3Fil.h'}

The decap cells of r11 brought Activ and Metal1 above their minimums, and
GatPoly, which already met its own, rose from 18.8% to 24.8%. Metal2 to Metal5 and TopMetal1 stay below them, because the block
holds no metal fill, and TopMetal2 is the top's layer. The LEF closes
Metal1 to TopMetal1 over the whole die, so the top cannot fill them over
the block. The density rules are left unmet at this release and are listed
in the integration notes and the README. Fill in the block, followed by a
new extraction and timing, is the remedy and has not been tried.
