.. ===========================================================================
.. r18_views_trial.rst : SPEF units and a trial top for the abstract
.. ===========================================================================

=====================================
r18 SPEF units and the abstract trial
=====================================

The views were written again from the release layout of r14 (no metal
fill) with ``make views`` (27 s), ``make views-check`` (14 s) and
``make views-check-bad`` (29 s), in a build folder of their own.

The SPEF files of r14 held the nominal capacitance under ``*C_UNIT 1.12 PF``
and ``*C_UNIT 0.88 PF``. A timer that reads the unit as a power of ten only
takes both corners at nominal RC without a warning. Each file now holds its
corner's own values in ``1 PF``. The capacitance entries and net totals are
the nominal ones times ``VIEWS_CAP_SLOW`` (1.12) or ``VIEWS_CAP_FAST``
(0.88), and the resistances are unchanged. The view check reads the files as
written and compares them with the nominal extraction. The timing models,
written from the scaled files, give the view check's figures of r14 to
0.1 ps. Their Liberty text differs from r14's in the fifth decimal of some
values, from the six-digit rounding of the scaled capacitance.

The LEF of r14 closed every layer from Metal1 to TopMetal1 with one
rectangle over the die, so every signal pin and every supply strap lay
inside an obstruction of its own layer. No top had used it. A trial top now
places the block from its LEF, feeds it from TopMetal2 straps and routes the
112 ports, as part of ``make views-check``. On the r14 LEF the router
reached every pin without a violation and no net was open, so the failure
to find pin access that was feared did not occur with this router, nor with
OpenROAD's detailed router in a single run outside the check. But every
net's wiring ended inside the Metal2 or Metal3 obstruction, and every
TopVia2 pad of the top's grid lay on the TopMetal1 obstruction. The trial
counts these as faults. The obstruction now has a cut-out around each pin
on the pin's own layer: 0.255 um around a signal pin (the 0.21 um spacing
to a wide shape plus 0.045 um of via pad overhang across a 0.20 um pin) and
1.64 um around a strap (the TopMetal1 spacing, since the 1.90 um TopVia2
pad fits in the 2.20 um strap). The LEF check now fails on any part of a
cut-out that is covered and on any other part of the die that is left open.

::

   lef: obstruction Metal2     57 cut-outs, 59 rectangles
   lef: obstruction Metal3     55 cut-outs, 58 rectangles
   lef: obstruction TopMetal1 210 cut-outs, 71 rectangles
   spef rre_slow.spef  capacitance 1.1200 of nominal (factor 1.12), resistance 1.0000, worst net total off by 4.9e-06
   spef rre_fast.spef  capacitance 0.8800 of nominal (factor 0.88), resistance 1.0000, worst net total off by 4.8e-06
   integration: die 2086.56 x 1495.20 um, rre at (150.24, 150.36)
   integration: 112 of 112 nets routed, 0 open, 0 near an obstruction
   integration: router markers 0
   integration: VDD TopVia2 cuts on 35 straps, least 36, most 36
   integration: VSS TopVia2 cuts on 35 straps, least 36, most 36
   integration: 24 TopMetal2 straps, least spacing of wide straps 19.0 um
   integration: 0.2 s

The table compares the views of r14 with those of this run.

=========================================================== ================ ===============
Figure                                                      r14              r18
=========================================================== ================ ===============
``*C_UNIT``, slow and fast SPEF                             1.12 PF, 0.88 PF 1 PF, 1 PF
total capacitance with the unit read as 1 PF, slow and fast 200.4, 200.4 pF  224.4, 176.3 pF
obstruction rectangles, Metal2, Metal3, TopMetal1           1, 1, 1          59, 58, 71
trial: nets routed, open                                    112, 0           112, 0
trial: router violations                                    0                0
trial: nets whose wiring overlaps an obstruction            112              0
trial: TopVia2 pads on the TopMetal1 obstruction            840              0
trial: TopVia2 cuts on each strap, least                    36               36
trial: run time, four threads                               0.2 s            0.2 s
trial result                                                FAIL             PASS
=========================================================== ================ ===============

``make views-check-bad`` refused every damaged copy, among them the slow
SPEF with nominal values under ``*C_UNIT 1.12 PF``, the fast SPEF as the
nominal file, a LEF with the Metal3 obstruction closed over ``cap_first``
(refused by the LEF check and by the trial), a routed trial top with
``cap_first`` cut short (open net) and a trial grid with straps 4 um apart
and one VSS strap without TopVia2.

The trial places no antenna diode and checks no antenna ratio. Its pins
face the block's pins, so every route is a straight run of 150 um, and
routes that turn near the block's edge were not tried. OpenROAD's router
ran once and is not part of the check. The views of the filled layout were
written and checked the same way in the clean run r19, and the committed
LEF and Liberty files are those of r19.
