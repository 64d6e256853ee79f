.. ===========================================================================
.. integration.rst : Unzha-RRE hard macro notes for chip integration
.. ===========================================================================

===========================
Unzha-RRE integration notes
===========================

1. Block
========

``rre`` is the read retry engine as one flat IHP SG13G2 hard macro. Release
1.2 holds 31,014 placed cells, fill and decap cells not counted, and five
single-port SRAMs in a die of 1786.08 x 1194.48 um. It runs on ``core_clk``
at 8.47 ns (118 MHz at the slow corner) and on ``ring_clk`` at 50 ns. The
west edge takes the samples from the front end's retimer, the east edge
streams the detected bits to the product-code decoder, and the south edge
holds the sequencer, register ring, clock, reset and scan pins. Signals route
on Metal2 to Metal5 inside the block. The supplies enter on TopMetal1 straps,
and TopMetal2 is left to the top.

The ports, registers and protocols are specified in the "Unzha-RRE interface
definition", and the units, floorplan and clocking in the "Unzha-RRE read
retry engine datasheet". Release 1.2 is a change made on the routed and filled
layout of release 1.1, and section 13 gives what a top must know about it.
Figures in this document come from run r23 unless a table names another run.
Run r23 is the sign-off run of the release 1.2 configuration
(``signoff/rre_eco1.toml``) and the project's own scripts
(``make eco-own-checks``) on the layout of commit d90a6c7. The clean
``make signoff`` of commit 9545537 (run r24) rebuilt both releases from a
fresh clone with byte-identical final DEF files and views, and gave SIGNOFF
PASS for both configurations with every own script passing. The release
run r25 gave SIGNOFF PASS with nothing open. Release 1.1 was signed off in
run r19, the clean ``make signoff`` of commit 6acecf5. The figures that the change cannot move (pins, supply straps,
LEF, port budgets and resets) are those of release 1.1, and each of them that
a script or file of r23 gives was checked against it and found the same. The
decap cells came in run r11, and runs r16 (metal fill), r17 (register pairing)
and r18 (views trial) record the changes of release 1.1. The layout figures
are read from the final database by the scripts named with each table, so they
can be taken again from a later layout.

2. Views
========

``make views`` writes the hand-off views of the final layout into
``build/views/``, or into the folder that ``VIEWS_DIR`` names. The LEF and
the two Liberty files are also kept in the repository, and sign-off compares
them with each new build. The views of release 1.2 are written by
``make eco-views`` into ``build/eco/views/`` and kept in ``views/eco1/``,
and those of release 1.1 stay in ``views/``. In r23 sign-off found the
three files of ``views/eco1/`` equal to those built from the layout of r23,
entry by entry for the Liberty files. The table gives each view with its
corner and mode.

================= ================================================================ ==========================================
View              Content                                                          Corner and mode
================= ================================================================ ==========================================
``rre.gds``       final layout with the five SRAMs merged and the metal fill       none
``rre.lef``       abstract: outline, pins with their antenna figures, TopMetal1    none
                  supply straps, obstructions open around every pin
``rre_slow.lib``  timing model                                                     slow, 1.08 V, 125 C, max RC, ``func``
``rre_fast.lib``  timing model                                                     fast, 1.32 V, -40 C, min RC, ``func``
``rre.v``         final netlist without supply ports                               none
``rre_pg.v``      final netlist with ``VDD`` and ``VSS`` ports                     none
``rre_slow.spef`` parasitics with the fill, nominal capacitance times 1.12, 1 PF   max RC
``rre_fast.spef`` parasitics with the fill, nominal capacitance times 0.88, 1 PF   min RC
``rre_func.sdc``  constraints of the block after the tree                          ``func`` (``scan_en`` and ``scan_mode`` 0)
``rre_shift.sdc`` constraints of the block after the tree                          ``shift`` (both clocks at 50 ns)
================= ================================================================ ==========================================

2.1 How the views are written
-----------------------------

The LEF and both netlists are written from the final database in one router
session. Each clock pin takes the CLOCK use of its net. The supply pins are
the 35 TopMetal1 straps of each net (section 4.1). The obstruction closes
every layer from Metal1 to TopMetal1 over the whole die, except for a
cut-out around each pin on the pin's own layer. The top therefore routes
over the block on TopMetal2 only, reaches each signal pin along the pin's
layer from outside the die, and drops its TopVia2 onto the straps. No layer
is opened above or below a pin, so no via of the top can land inside the
block.

A cut-out is the pin grown by a cut on every side and clipped to the die.
The cut is what a top's shape on the pin needs to keep the layer's spacing
to the closed area. The table gives the cuts (make variables
``VIEWS_PIN_CUT`` and ``VIEWS_STRAP_CUT``) and their derivation from the
technology LEF.

=============== ========= ======== ============================================================
Pins            Layer     Cut (um) Derivation
=============== ========= ======== ============================================================
west and east   Metal3    0.255    spacing to a wide shape at a parallel run under 1 um (0.21)
                                   plus the overhang of a default via pad, 0.29 um long, across
                                   the 0.20 um pin (0.045)
south           Metal2    0.255    as Metal3, whose spacing table and via pads are the same
supply straps   TopMetal1 1.64     TopMetal1 spacing. A TopVia2 pad (0.90 um cut and 0.50 um
                                   enclosure, 1.90 um) fits inside the 2.20 um strap.
=============== ========= ======== ============================================================

A signal cut-out is therefore 0.71 um wide and reaches 1.055 um into the
die. A wire of another net would need its own 0.20 um plus 0.21 um to the
pin and 0.21 um to the obstruction beside the pin, where the cut leaves
0.255 um, so no other net can enter the block through a cut-out. The next
track (0.42 um off on Metal3, 0.48 um on Metal2) stays under the
obstruction. In the same way no TopMetal1 wire of the top (1.64 um wide
with 1.64 um on each side) fits in the 1.64 um gap beside a strap. The LEF
holds 59 obstruction rectangles on Metal2, 58 on Metal3, 71 on TopMetal1 and
one over the die on each other layer.

The LEF is then read back against the layout, and ``make views`` fails when
a pin differs in shape, layer, direction or use, when a signal pin has no
antenna area, when an obstruction on Metal1 to TopMetal1 covers any part of
a cut-out or leaves any part of the die outside the cut-outs open, or when
TopMetal2 appears. The netlists leave out the cells without a signal pin
(fill and decap cells) and keep the antenna diodes, because the GDS holds
them and the top's LVS must find them.

The parasitics are extracted once by the router at nominal RC with the
kit's rules, with every via layer set back to the resistance of the
technology LEF (20 ohm on Via1 to Via4), as sign-off extracts. The kit's
rules are nominal only, and sign-off takes max and min RC as the nominal
capacitance times 1.12 and 0.88. Each SPEF file holds the values of its own
corner under ``*C_UNIT 1 PF``. Every capacitance in it (the total of each
``*D_NET`` and every ground and coupling entry of ``*CAP``) is the nominal
value times the corner's factor, rounded to six digits, and every
resistance is the nominal one. A reader can therefore take the files as
written. The factors are the make variables ``VIEWS_CAP_SLOW`` and
``VIEWS_CAP_FAST``, and the timing models and the mode constraints are
written from the scaled files, so they follow any change of a factor.

Each timing model is written in a session that loads only its own corner,
because a session with both corners loaded gives the fast model the slow
clock-to-output and hides hold misses at the top. The kit characterizes the
fast SRAM views at -55 C and the fast cells at -40 C, and the fast model
takes both. The model writer counts a port's driving cell into every arc,
so the models are written from a copy of the constraints without
``set_driving_cell``. The top's own drivers and loads then apply as it
times them.

The SDC of each mode is written after the tree with both corners loaded.
Port budgets count from the clock pin that ``-reference_pin`` names, the
register nearest the mean clock arrival at both corners, and every
exception keeps the comment that gives its reason in the constraints. The
files must read in plain OpenSTA without a warning and without the sign-off
install, or ``make views`` fails. Scan shift at the top is timed flat from
``rre.v``, the SPEF and ``rre_shift.sdc``, or against the shift budgets of
section 7.

2.2 View check
--------------

``make views-check`` first reads both SPEF files as written and compares
them with the nominal extraction. It fails unless each file is in
``1 NS``, ``1 PF`` and ``1 OHM``, every net total equals the nominal one
times the corner's factor within a part in 100,000, the capacitance entries
add up to that factor times their nominal sum, and the resistance entries
add up to their nominal sum. On the views of run r23 the slow file holds
1.1200 and the fast file 0.8800 of the nominal capacitance, and the worst
net total lies 4.9e-6 off (4.8e-6 in the fast file), which is the six-digit
rounding.

The check then times the ports of the block twice at each corner, once with
the timing model in a wrapper and once with the routed block alone from
``rre.v`` and the SPEF of that corner. Both sessions apply ``rre_func.sdc``
with the port budgets counted from the block's own mean register clock
arrival. The check compares the setup and hold slack of every input and the
late and early arrival of every output, and it fails when a port differs by
more than 30 ps, when a port is timed on one side only, or when a session
does not finish. The reset ports are listed and not compared (section 2.3).
Last, it runs the integration trial of section 2.4.

``make views-check-bad`` gives each check a damaged copy and fails unless
every copy is refused. The table lists the copies. They were made from the
views of release 1.1, and the target was not run on those of r23.

================================ ==========================================================
Damaged copy                     Refused by
================================ ==========================================================
``out_ready`` hold arc 10% short timing comparison (85.1 ps at the slow corner)
slow SPEF with nominal values    SPEF check (unit, net totals and capacitance sum)
under ``*C_UNIT 1.12 PF``
fast SPEF with nominal values    SPEF check (net totals and capacitance sum)
under ``*C_UNIT 1 PF``
LEF with ``cap_data[0]`` one     LEF check (pin shape, TopMetal1 left open)
track off and no TopMetal1
obstruction
LEF with the Metal3 obstruction  LEF check (cut-out covered) and integration trial
closed over ``cap_first``        (``cap_first`` overlaps the obstruction)
routed trial top with            integration trial (wiring does not join)
``cap_first`` cut to half its
first segment
trial grid with straps 4 um      integration trial (TM2.bR, one VSS strap without TopVia2)
apart and one VSS strap bare
``rre_func.sdc`` that sources    SDC read
the sign-off install
``rre_shift.sdc`` naming a       SDC read
missing pin
================================ ==========================================================

A model holds each port net as its lumped capacitance, so it loses the
driver's resistive shielding and the slew at the far end of the net. Its error
on a port stays below the Elmore delay of that port's net. In the views' slow
SPEF of r23 the largest Elmore delay of a timed port net is 57 ps on
``scan_in[1]`` (906 ohm, 0.135 pF), and ``cap_record[1]`` has 37 ps (585 ohm,
0.131 pF). The change kept the resistance of both nets, and ``cap_record[1]``
gained 2 fF from the shapes around it. The measured errors come to 40 to 50%
of the Elmore delay of their nets, so the tolerance is set at 30 ps, about
half of the largest. It is tighter than the bound itself on these two ports,
and a model error that reaches the bound fails the check.

The table gives the largest difference of each comparison on the views of
run r23, as the model's figure less the block's, over the ports that are
compared. The mean clock arrival of the routed block was 1.478 ns for
``core_clk`` and 0.665 ns for ``ring_clk`` at the slow corner, and 0.611 and
0.271 ns at the fast corner.

======================== ========== ============== ========== ==============
Comparison               Slow (ps)  Port           Fast (ps)  Port
======================== ========== ============== ========== ==============
input setup slack        -22.8      ``scan_in[1]`` -14.5      ``scan_in[1]``
input hold slack         +21.8      ``scan_in[1]`` +11.8      ``scan_in[1]``
output late arrival      +6.3       ``ring_out``   +3.8       ``ring_out``
output early arrival     +4.7       ``ring_out``   +2.7       ``ring_out``
reset setup slack        +1409.0    ``core_rst_n`` +585.9     ``core_rst_n``
======================== ========== ============== ========== ==============

The check passed at both corners. The reset row is listed only. A positive
slack difference means the model is optimistic, and a positive early
arrival means the model shows the output changing later than the block
does. At the fast corner ``scan_out[0]`` comes out at the same +3.8 ps late
arrival as ``ring_out``.

2.3 Limits of the timing models
-------------------------------

The top must allow for the following when it times the block with the
models.

* The SPEF files and the models come from the router's extraction, which
  gives 9.7% more wire capacitance than sign-off's own extraction of the
  same layout (232.6 against 212.1 pF at nominal RC, r23). The metal fill,
  which the router's extraction reads and sign-off's does not, made just
  over half of the difference when it was measured on release 1.1 (section
  12.2, run r16), and its share was not measured again on r23. Timing from
  the views is therefore close to sign-off's figures but not equal to them.
* The models' input hold slack is optimistic by up to 21.8 ps at the slow
  corner and 11.8 ps at the fast corner (``scan_in[1]``), and their early
  output arrival is late by up to 4.7 ps (``ring_out``). The top's hold
  margin on these ports must cover these figures.
* The reset ports are bounded by ``set_max_delay -ignore_clock_latency``. A
  Liberty arc can hold that bound only as a setup check behind the clock
  tree, so the model credits the block's internal clock latency and is
  optimistic by 1.41 ns at the slow corner and 0.59 ns at the fast corner
  (``core_rst_n``). The top must bound ``core_rst_n`` and ``ring_rst_n``
  itself (section 7) and must not take the models' reset arcs as that
  check.
* The clock-to-output arcs are written without the derate, while the setup
  and hold arcs already hold derated paths. The top's 5% OCV derate must
  therefore reach the model instance, as it does in the view check.
* The models hold the ``func`` mode only. ``scan_en`` and ``scan_mode`` have
  no arcs, and scan shift is timed flat (section 2.1).

2.4 Integration trial
---------------------

The view check places the block from its LEF in a small trial top and
routes it, as a chip top would (``scripts/check_integration.tcl``, with the
top's netlist and grid in ``tests/integration``). The block sits 150.24 um
from the west and east edges and 150.36 um from the south and north edges,
whole Metal2 and Metal3 pitches, so the die is 2086.56 x 1495.20 um and the
block's pins stay on the top's 0.48 and 0.42 um tracks. Each of the 112
ports gets a top pin of the same size on the die edge facing its block pin,
on the same layer. The top's grid holds horizontal TopMetal2 straps 6 um
wide at a 100 um pitch with 19 um between VDD and VSS, and a macro grid for
``rre`` with only a TopMetal1 to TopMetal2 connect (section 4.2). The router
then routes the 112 nets globally and in detail on Metal2 to Metal5 with
four threads. The table gives what the trial checks in the routed
database.

=================== ===========================================================================
Check               Passes when
=================== ===========================================================================
wiring              every net has wiring, and its shapes join its top pin to its block pin
clearance           no wire or via of the top, and no TopMetal1 pad of a TopVia2, overlaps an
                    obstruction of the block or comes closer to it than the layer's spacing
router              the detailed router leaves no violation (markers and report)
supply              each of the 70 straps takes a TopVia2 cut of its own net, and no cut lands
                    on the other net's strap or off the straps
TM2.b, TM2.bR       TopMetal2 lines of the top are 2 um apart, and 5 um where one is wider
                    than 5 um and they run side by side for over 50 um
=================== ===========================================================================

The table gives the trial on the LEF of r14, whose obstruction covered the
whole die, on the LEF of run r19 with the cut-outs, and on the LEF of
release 1.2 in run r23, which is the file of r19 byte for byte. The layouts
of the three runs differ, but their pins and supply straps are the same
(sections 3 and 4.1). The trial log gives no count of pads, so the pad
figure of r23 rests on the clearance check, which reports every such pad as
a fault and found none.

=============================================== ============= ============= =============
Figure                                          r14 LEF       r19 LEF       r23 LEF
=============================================== ============= ============= =============
nets routed                                     112 of 112    112 of 112    112 of 112
nets open                                       0             0             0
router violations                               0             0             0
nets whose wiring overlaps an obstruction       112           0             0
TopVia2 pads over the TopMetal1 obstruction     840           0             0
TopVia2 cuts on each strap, VDD and VSS         36            36            36
least spacing of the 6 um TopMetal2 straps      19.00 um      19.00 um      19.00 um
trial run time, four threads                    0.2 s         0.2 s         0.2 s
result                                          FAIL          PASS          PASS
=============================================== ============= ============= =============

The grid keeps 12 TopMetal2 straps of each net, all of them across the
block. Each crossing takes one column of three TopVia2 cuts, so every block
strap has 36. The router reached every pin of the r14 LEF without a
violation as well, with the end of each wire about 0.5 um inside the closed
area. OpenROAD's own detailed router, in a single run outside the check on
the layout of r14 (run r18), routed that LEF both without and with the
cut-outs without a violation and found access to every pin. It was not run
on the LEF of r19, which release 1.2 keeps.
The cut-outs keep a top's wires and vias out of the obstruction, as a
router or DRC of the top that holds to the abstract as written requires.
The trial places no antenna diode and checks no antenna ratio (section 10).

3. Pins
=======

Every signal pin is a rectangle on the die edge, 0.20 um wide and 0.80 um
deep, on Metal3 on the west and east edges and on Metal2 on the south edge.
The north edge has no pin. The table gives each pin group as
``scripts/pin_map.tcl`` reads it from the final DEF of run r23, whose pins
are those of r19 unchanged. Positions are pin centres along the edge, x on
the south edge and y on the west and east edges, in um from the die
origin.

========== ====== ====== ===== ======= ======= ========== ====================================================
Group      Edge   Layer  Pins  First   Last    Pitch      Order, first to last
========== ====== ====== ===== ======= ======= ========== ====================================================
cap_*      west   Metal3 20    573.30  621.18  2.52       cap_valid, cap_first, cap_record[0:1], cap_data[0:15]
out_*      east   Metal3 34    554.40  640.08  2.52       out_valid, out_last, out_data[0:31]
out_ready  east   Metal3 1     556.92  556.92             between out_valid and out_last
seq_*      south  Metal2 30    826.08  917.28  2.40       seq_start, seq_passes[0:1], seq_window_first[0:11],
                                                          seq_window_len[0:12], seq_busy, seq_done
clocks     south  Metal2 2     893.28  898.08  4.80       core_clk, ring_clk
resets     south  Metal2 2     895.68  900.00  4.32       core_rst_n, ring_rst_n
ring_*     south  Metal2 5     902.88  912.00  1.92-2.40  ring_in, ring_shift, ring_capture, ring_update, ring_out
scan_*     south  Metal2 18    919.68  960.00  1.92-2.88  scan_en, scan_mode, scan_in[0:7], scan_out[0:7]
========== ====== ====== ===== ======= ======= ========== ====================================================

The south pins lie in the 157 um channel between the two south records, which
the top must reach from below. From west to east they run ``seq_start`` to
``seq_window_len[12]``, then ``core_clk``, ``core_rst_n``, ``ring_clk``,
``ring_rst_n``, the five ring pins, ``seq_busy``, ``seq_done`` and the scan
pins. ``core_clk`` sits at the centre of the channel. South positions are
rounded to the 0.48 um Metal2 track grid, so a nominal 2.4 um pitch comes out
as 1.92 to 2.88 um in places. The script gives the pitch across the
neighbouring groups too, 5.04 um from ``out_valid`` to ``out_last`` around
``out_ready`` and 24.00 um from ``seq_window_len[12]`` to ``seq_busy``
around the clock, reset and ring pins. It also lists every pin with its
centre, and it fails when a port has no pin shape or a group's pins are not
all on one edge (``tests/pin_map_bad``).

4. Supplies
===========

4.1 Straps
----------

The block's supply pins are its vertical TopMetal1 straps. The table gives
them as ``scripts/pin_map.tcl`` reads them from the special nets of run r23,
which gives the same straps as r19.

===== ========= ====== =========== =========== ========= ========= ================
Net   Layer     Straps Width (um)  Pitch (um)  First x   Last x    Extent in y (um)
===== ========= ====== =========== =========== ========= ========= ================
VDD   TopMetal1 35     2.20        50.40       48.88     1762.48   0 to 1194.48
VSS   TopMetal1 35     2.20        50.40       23.68     1737.28   0 to 1194.48
===== ========= ====== =========== =========== ========= ========= ================

VDD and VSS straps alternate 25.20 um apart, centre to centre, and each
strap runs the full height of the die. Every strap is a pin over its whole
length (105 pin shapes a net, one full-length shape and one at each end of
every strap). Metal5 straps run only over the SRAMs, and the block draws
nothing on TopMetal2.

4.2 Connection from the top
---------------------------

The top feeds the block from horizontal TopMetal2 straps that cross it, with
a macro grid for ``rre`` that holds only a TopMetal1 to TopMetal2 connect.
Because every TopMetal1 strap spans the die, one TopMetal2 strap of a net
across the full width of the block lands a TopVia2 array on all 35 straps of
that net. At least one strap of each net must cross the block, and more of
them shorten the current path along the TopMetal1 straps (section 5). A
TopVia2 is 0.90 um square with 1.06 um spacing and 0.50 um enclosure, so the
2.20 um straps take one column of cuts under each crossing.

The top's TopMetal2 straps must keep the kit's TM2.bR spacing. Two TopMetal2
lines need 5 um between them where one is wider than 5 um and they run side
by side for more than 50 um, in place of the 2 um of TM2.b. Straps that
cross the block run side by side for its full 1786 um, so every pair with a
line wider than 5 um needs the 5 um space, and lines of 5 um or less can keep
2 um. The rule is measured on the top's GDS, because the block has no
TopMetal2 shape (``scripts/topmetal2.py`` found none on the GDS of run r23).

5. Static drop
==============

The sign-off ir check of run r23 solved each rail at the power of the
sustained replay workload (section 11), at the typical corner and 1.2 V. The
table gives the worst static drop of each rail.

===== ========= ============ ===================================================
Rail  Drop (mV) Drop (%)     Feed
===== ========= ============ ===================================================
VDD   0.764     0.064        ideal, over all 105 TopMetal1 pin shapes
VSS   0.475     0.040        ideal, over all 105 TopMetal1 pin shapes
===== ========= ============ ===================================================

The figure takes every TopMetal1 strap as an ideal source over its whole
length, so it holds only the drop from the straps down to the cells. The
specification's limit of 3% per rail covers the drops of both levels, which
add, so 2.93% per rail (35.2 mV) is left to the top. That share covers the
top's grid from its supply pads to the TopVia2 crossings and the drop along
the block's straps between the crossings, which the block's figure leaves
out.

The table estimates the drop along one strap from a lumped model, with the
average current of 21.0 mA a rail of run r23 spread evenly over the 35
straps (0.60 mA each) and 11.4 ohm for the full strap length (0.021 ohm a
square). These figures are estimates and were not solved.

====================================================== ========= ==========
TopMetal2 crossings of each net                        Drop (mV) Drop (%)
====================================================== ========= ==========
one, at one end of the block only                      3.4       0.29
one at mid-height, or one at each end                  0.86      0.07
one every 200 um                                       0.02      0.002
====================================================== ========= ==========

The top can model the block in its own drop analysis as this current drawn
evenly along the straps, or read the block's DEF flat.

6. Clocks
=========

``core_clk`` drives one sg13g2_buf_8 and ``ring_clk`` one sg13g2_buf_2,
the roots of the block's own trees.
The ``core_clk`` tree has a branch of its own for the five SRAM clock pins,
which arrive about 0.6 ns ahead of the registers at the slow corner to help
the SRAM read path. The table gives the insertion delay from the clock pin
to the clock pins of the sinks, as ``scripts/clock_report.tcl`` reads it from
run r23 in one session for each corner (``CHECK_CORNER``). The slow session
reads the router's extraction of the final layout at nominal RC, and the
fast session the fast SPEF of the views (min RC).
Arrivals are late unless marked early, with the 5% OCV derates of the
constraints.

======== =========== ====== ===== ===== ===== ===== ==========
Clock    Sinks       Corner Min   Mean  Max   Skew  Early mean
======== =========== ====== ===== ===== ===== ===== ==========
core_clk 3,349 flops slow   1.401 1.473 1.566 0.165 1.332
core_clk 5 SRAMs     slow   0.862 0.872 0.879 0.017 0.789
ring_clk 74 flops    slow   0.644 0.673 0.681 0.037 0.609
core_clk 3,349 flops fast   0.607 0.641 0.691 0.083 0.580
core_clk 5 SRAMs     fast   0.386 0.397 0.407 0.021 0.359
ring_clk 74 flops    fast   0.275 0.284 0.286 0.012 0.257
======== =========== ====== ===== ===== ===== ===== ==========

All times are in ns. The SRAM branch leads the registers' mean by 0.600 ns at
the slow corner and 0.244 ns at the fast corner. The 91 registers of the
change take their clock from the existing ``core_clk`` tree, to which the
change added no buffer. Sign-off's clock check gives the mean arrival without
derates, 1.454 and 0.602 ns for ``core_clk`` and 0.657 and 0.268 ns for
``ring_clk`` at the slow and fast corners, and 95 ps of skew between the
``core_clk`` registers on port paths at the slow corner (37 ps at the fast
corner), against 49 and 25 ps in release 1.1.

The port budgets of section 7 count from the mean clock arrival at the
block's registers. The top must therefore clock its own registers on each
port path at the time that the block's registers see the clock, and deliver
``core_clk`` to the block's pin earlier by the block's insertion delay (the
mean without derates, 1.45 ns at the slow corner and 0.60 ns at the fast
one). The timing models hold this latency in their arcs from the clock pin.
Because it changes by 0.85 ns between the corners, a tree balanced at the
slow corner must be checked for hold at the fast corner with the fast model.
``ring_clk`` is balanced in the same way against 0.66 and 0.27 ns, and its
ports have 20 ns budgets. No data port reaches an SRAM pin without a
register, so the top does not see the SRAM branch.

The trees of releases 1.1 and 1.2 were built before the 133 MHz grade set
its limit of 150 ps on the slew at every tree pin (datasheet section
14.5), and at the slow corner some of their pins lie over it. The table
gives the slowest edge of each release as ``scripts/clock_slew.tcl`` reads
it with the views' parasitics (metal fill, maximum RC at the slow corner,
minimum RC at the fast one), and the pins over the limit, which are the
same in both modes.

======= ====== ========== ================================================
Release Corner Worst (ps) Pins over 150 ps
======= ====== ========== ================================================
1.2     slow   168.9      79, at 150.3 to 168.9 ps: 56 register clock pins,
                          12 buffer inputs, 9 buffer outputs, 2 clock gate
                          outputs
1.2     fast   100.9      none
1.1     slow   163.7      15, at 150.3 to 163.7 ps: 11 buffer inputs,
                          2 buffer outputs, 2 clock gate outputs
1.1     fast   99.3       none
======= ====== ========== ================================================

These pins stay open. ``signoff/clock_slew_open_rre_eco1.tsv`` and
``signoff/clock_slew_open_rre.tsv`` list each with its figure, and the own
checks of each release fail if a listed pin gets worse by more than 1 ps,
falls under the limit or another pin passes it. The 56 register clock
pins of release 1.2 hang on the seven leaves that took 20 of the change's
registers. Every one of these slews lies inside the range over which the
pins that it reaches are characterized (datasheet section 14.5), so the
timer reads them from the tables and does not extrapolate.

7. Port budgets
===============

The budgets below are the external delays of the constraints, which the
sign-off timing of run r23 met, as that of r19 did. An input budget is the
time that the top may take from the clock edge at the block's registers to the
data at the block's pin. An output budget is the time that the top needs from
the block's pin to its own register, so the block delivers its outputs within
the period less that budget. Every minimum is 0 ns, so data from the top must
not change before the clock edge at the block's registers, and the block's
outputs do not change before it.

======================================================================= ======== ========== =========== ============
Ports                                                                   Clock    Input (ns) Output (ns) Share
======================================================================= ======== ========== =========== ============
``cap_*``                                                               core_clk 5.50                   65%
``out_ready``                                                           core_clk 3.80                   45%
``out_valid``, ``out_data``, ``out_last``                               core_clk            3.80        45%
``seq_start``, ``seq_window_first``, ``seq_window_len``, ``seq_passes`` core_clk 4.20                   50%
``seq_busy``, ``seq_done``                                              core_clk            4.20        50%
``ring_in``, ``ring_shift``, ``ring_capture``, ``ring_update``          ring_clk 20.0                   40%
``ring_out``                                                            ring_clk            20.0        40%
``scan_in[1:7]``, ``scan_out[1:7]``                                     core_clk 3.39       3.39        40%
``scan_in[0]``, ``scan_out[0]``                                         ring_clk 20.0       20.0        40%
``scan_en``, ``scan_mode``                                              both     3.39, 20.0             40%
every port in the ``shift`` mode                                        both     20.0       20.0        40% of 50 ns
======================================================================= ======== ========== =========== ============

``core_rst_n`` and ``ring_rst_n`` are asynchronous. Each is bounded by one
period of its own clock from the pin to the reset synchronizers and has no
hold or removal check at the pin (section 8).

The block was closed with an sg13g2_buf_4 (pin X) driving every input, the
clocks included, and with 20 fF on every input and output pin. A top route
into or out of the block must stay within that load, which is about 115 um of
signal wire at the flow's average of 0.17 fF per um (an estimate), or be
buffered close to the pin. A weaker driver or a larger load must be timed
again with the timing models.

8. Resets
=========

The resets are specified in the "Unzha-RRE read retry engine datasheet",
section 11.2, and their effect at the ports in the "Unzha-RRE interface
definition", sections 2.2, 3.2 and 5.2. Each reset is asserted
asynchronously and released through its own two-flop synchronizer, so the
two can be asserted and released in any order. Both clocks must run while a
reset is asserted. ``core_rst_n`` must stay low for at least 4 ``ring_clk``
periods and at least 3 ``core_clk`` cycles, which is 200 ns at the
functional clocks. ``ring_rst_n`` must stay low for at least 3 ``ring_clk``
periods (150 ns).

A core reset alone returns the core domain to idle. ``seq_busy`` is high
while ``core_rst_n`` is low and falls at the third rising edge of
``core_clk`` after ``core_rst_n`` rises, and a ``seq_start`` in the cycle
between the second and the third edge is refused with START_REFUSED.
Capture writes again only from a pair with ``cap_first``, and the ring
refuses updates with REFUSED_RESET while it sees the core in reset. A ring
reset alone returns the ring segment to idle and ignores updates for two
``ring_clk`` edges after ``ring_rst_n`` rises. After either reset alone the
first ring update is refused until the ring sees the core out of reset with
no acknowledge left.
A register transfer that a reset cuts either completes with its own command
and data or has no effect. The SRAM contents survive every reset, and a core
reset clears the records' complete flags.

In scan mode the reset ports bypass the synchronizers and drive the flops
directly, so the tester holds them high during a shift.

9. Test
=======

The 3,423 flops form eight scan chains, each on one clock, so no chain needs
a lockup latch. The change stitched its 91 registers into chain 5, after
``u_timing.integral_term[7]``, so chain 5 is 91 flops longer than in release
1.1 and the other chains are unchanged in length. The table gives the chains
of run r23 as the change's layout report (``scan_chains.rpt``) lists them.
The scan shift simulation of r23 measured the same lengths in the final
netlist and flushed every chain with 621 shift cycles a chain, where release
1.1 needed 530. A pattern load therefore takes 31.05 us at the 50 ns shift
clock.

====== =============== ================ ========== ======
Chain  Input           Output           Clock      Flops
====== =============== ================ ========== ======
0      ``scan_in[0]``  ``scan_out[0]``  ring_clk   74
1      ``scan_in[1]``  ``scan_out[1]``  core_clk   465
2      ``scan_in[2]``  ``scan_out[2]``  core_clk   465
3      ``scan_in[3]``  ``scan_out[3]``  core_clk   466
4      ``scan_in[4]``  ``scan_out[4]``  core_clk   465
5      ``scan_in[5]``  ``scan_out[5]``  core_clk   557
6      ``scan_in[6]``  ``scan_out[6]``  core_clk   465
7      ``scan_in[7]``  ``scan_out[7]``  core_clk   466
====== =============== ================ ========== ======

The chains shift at 20 MHz, with both clocks at 50 ns, ``scan_en`` high and
``scan_mode`` high. ``scan_en`` selects the scan inputs of the flops and
opens every clock gate through its SCE pin. ``scan_mode`` makes the reset
ports drive the flops past their synchronizers and holds the SRAMs' A_MEN
low. In functional operation both must be held low.

The SRAMs are disabled in scan mode, and their wrappers tie every BIST input
to 0 (A_BIST_EN, A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR,
A_BIST_DIN and A_BIST_BM), with A_BM at ones and A_DLY at 1. The five SRAMs
are therefore not tested through this block, and the chip's test plan must
cover them in some other way or record them as untested. An SRAM holds its
last read data while disabled, so the registers behind A_DOUT capture an
uncontrolled value in a capture cycle, and test patterns must mask those
captures. No test patterns or fault coverage have been produced for the
block.

10. Antennas
============

The LEF abstract of the views is written by the router, and it carries the
antenna model of every signal pin: the gate area behind each input with the
layer on which the gate joins, the diffusion of each driver and in-block diode
with the layer on which it joins, the block's partial metal area on each layer
and the cumulative ratio already reached inside (ANTENNAGATEAREA,
ANTENNADIFFAREA, ANTENNAPARTIALMETALAREA and ANTENNAMAXAREACAR). An abstract
written by OpenROAD's ``write_abstract_lef`` from the same layout carries none
of them, and the top's antenna check would then see no gate behind an input
and no diffusion behind an output. The top must therefore use the LEF of the
views. The table gives what the top's wires meet at each pin group, as
``scripts/pin_map.tcl`` reads it from the final DEF of run r23. It is the
table of r19 unchanged, and it agrees with the LEF. Gate and diffusion areas
are the cells' LEF figures. Wiring is the highest layer of the block's own
wiring on the port net.

========== ===== ============================================== =========== ====== ============ =================
Group      Ports First cell (inputs) or driver (outputs)        Gate (um2)  Diodes Drive (um2)  Wiring
========== ===== ============================================== =========== ====== ============ =================
cap_*      20    sg13g2_buf_1                                   0.18        4      none         Metal3 to Metal5
out_*      34    sg13g2_buf_1                                   none        none   0.71         Metal3, Metal4
out_ready  1     sg13g2_buf_1                                   0.18        0      none         Metal3
seq_*      30    sg13g2_buf_1 to _8 (in), sg13g2_buf_1 (out)    0.18-0.73   2      0.71         Metal2 to Metal5
clocks     2     sg13g2_buf_8, sg13g2_buf_2                     0.21-0.73   0      none         Metal3, Metal5
resets     2     sg13g2_buf_1, sg13g2_buf_2                     0.18-0.21   0      none         Metal3
ring_*     5     sg13g2_buf_1 to _8 (in), sg13g2_buf_1 (out)    0.18-0.73   0      0.71         Metal2 to Metal4
scan_*     18    buffers, delay cells and gates (in),           0.11-2.02   6      0.71         Metal2, Metal3,
                 sg13g2_buf_2 (out)                                                             Metal5
========== ===== ============================================== =========== ====== ============ =================

Every input drives a single buffer or delay cell, except ``scan_en`` (three
gate pins, 0.64 um2) and ``scan_mode`` (seven gate pins, 2.02 um2). Twelve
inputs already carry an sg13g2_antennanp (2.02 um2 of diffusion) beside
their first gate, placed by the block's own antenna repair: ``cap_valid``,
``cap_first``, ``cap_record[0]``, ``cap_record[1]``, ``seq_passes[0]``,
``seq_passes[1]``, ``scan_en``, ``scan_mode``, ``scan_in[3]``,
``scan_in[4]``, ``scan_in[6]`` and ``scan_in[7]``. Every output is driven by
an sg13g2_buf_1, or an sg13g2_buf_2 for ``scan_out``.

The kit allows a cumulative metal to gate area ratio of 200 without a diode,
so a gate of 0.18 um2 tolerates about 36 um2 of metal, some 180 um of a
0.20 um wire. The top's own check reads the figures of the LEF, but neither
sign-off nor the kit's antenna deck sees these faults reliably at the block's
edge. Sign-off judges the block alone, and the kit's deck counts a driver
that only a higher metal joins. The top must therefore place an
sg13g2_antennanp beside each of the 55 block inputs that have no diode
inside, joined to the net on the pin's layer or below, before global
routing. It must also place one beside each of its own gates that a block
output drives, because the driver's diffusion protects those gates only once
it is joined. On two outputs (``out_data[22]`` and ``seq_busy``) the block
joins its driver on Metal4, above the pin, and the LEF gives their diffusion
on that layer. The top's GDS is then checked with a stricter copy of the
kit's antenna deck, which counts a driver only from the layer on which it is
joined.

11. Power and decoupling
========================

The sign-off power check of run r23 ran the sustained replay workload (four
passes of a full window, 215.9 us) on the final netlist with extracted
parasitics, at the typical corner (1.2 V, 25 C). The table gives the power
and its parts, which overlap (internal, switching and leakage add up to the
total, as do clock, sequential, combinational and SRAM power).

======================= ==========
Part                    Power (mW)
======================= ==========
total                   25.26
internal                18.29
switching               6.91
leakage                 0.055
clock                   5.75
sequential              14.16
combinational           4.76
SRAMs                   0.60
======================= ==========

The workload takes 5,452 nJ, and the average current is 21.0 mA a rail.
Release 1.1 drew 24.54 mW on this workload in run r19.
Glitches are not counted, because the activity comes from a run without cell
delays. The leakage includes the decap cells, which raised it from 0.008 mW
to 0.056 mW when they were added (run r11).

Since run r11 the flow fills every free row with decap cells (sg13g2_decap_8
and sg13g2_decap_4) before detailed routing. The table gives the
small-signal capacitance of one cell between VDD and VSS, as
``scripts/decap_capacitance`` measures it in ngspice with the kit's typical
models (mos_tt) at 1.2 V, 25 C and 1 MHz, and the count of each cell in the
final DEF of run r23 (``--def``). The change took out decap cells to make
room for its own cells.

=============== ========== ========== ============= ====================
Cell            C (fF)     Area (um2) fF per um2    Cells in run r23
=============== ========== ========== ============= ====================
sg13g2_decap_4  17.92      7.26       2.47          4,215
sg13g2_decap_8  35.47      12.70      2.79          57,601
=============== ========== ========== ============= ====================

The 61,816 decap cells give 2.12 nF (2,119 pF) between the rails, against
64,084 cells and 2,195 pF in release 1.1. The capacitance of the idle logic
and of the SRAMs is not counted. The static drop of section 5 does not change
with them, because it comes from average currents, and no check of this
project measures the dynamic drop that they reduce.

12. What was not checked
========================

12.1 Sign-off notes
-------------------

The sign-off run r23 gave SIGNOFF FAIL, with 30 checks passed and the goals
check failed, and levels, faults and record did not apply. The clean run
r24 and the release run r25 gave SIGNOFF PASS with 32 checks passed on the
same layout, once the bound on rerouted nets had been derived again. The
goals are the limits that the release 1.2 configuration sets on the block
and on the change. The table gives each goal with its limit in the
configuration of commit 9545537 and its figure in r23, r24 and r25.

================================================ ================ ========= ======
Goal                                             Limit            r23       Result
================================================ ================ ========= ======
longest bench pass (cycles)                      at most 4,200    4,170     met
later passes framed otherwise than pass 1        0                0         met
die area (um2)                                   2,132,400 to     2,133,437 met
                                                 2,134,500
cells added                                      at most 3,300    3,277     met
cells removed                                    at most 1,029    1,029     met
cells of release 1.1 moved or resized            0                0         met
nets rerouted                                    at most 5,200    5,078     met
================================================ ================ ========= ======

Sign-off counts the rerouted nets against the layout of release 1.1, and
the goal limits how much of that wiring the change may disturb. The bound of
4,000 was derived before the change also took the first carry-save row of
the equalizer from the new netlist. Derived again from the patch (the nets
of 3,300 added and 1,029 removed cells, about 300 nets that gain or lose
pins and about 500 neighbours that the router moves) it is 5,200 since
commit 9545537, which r24 and r25 met.

The next table gives the notes of the checks, most of which leave something
out. The right-hand column says where the top or a later run must cover it.

=============== =============================================================== =====================================
Check           Left out                                                        Covered by
=============== =============================================================== =====================================
rtl             340 of 11,598 compare points rest on 20,000 random cycles       ``make eco-eq`` and the equiv check
                (64 runs, no difference), compared with ``scan_en`` at 0,       of r23 (see below)
                ``scan_out`` not compared
equiv           scan logic (compared with ``scan_en`` at 0, ``scan_out`` not    scan shift simulation (run r23)
                compared)
frozen          1,029 placement changes and 91 clock tree changes, which the    equiv and lvs of r23
                list of the change's cells allows
drc             metal, poly and Activ density, global and in windows            ``make density``, run r23 (12.2)
drc, lvs        the two SRAM macros, read as black boxes (the kit's)            the kit's own SRAM sign-off
power           glitch power (activity from a run without cell delays)          margin in the top's budget
ir              any drop above the TopMetal1 straps (ideal feed on all pins)    the top's analysis (section 5)
corners         real min and max extraction (nominal RC times 0.88 and 1.12)    none at this level
slack           the metal fill, which the extraction of sign-off does not read  ``make fill-timing``, run r23 (12.2)
routing         some LEF58_ENCLOSURE rules, and the spacing of the clock nets'  DRC deck, which passed
                non-default rule (held to the LEF's spacing)
crossings       the ``shift`` mode, the scan bypass of ``core_rst_n`` (listed,  testbench and scan shift simulation,
                not verified), Gray coding, pulse widths and data           the top's crossing check
                stability, and any input timed against a clock, which is
                taken as synchronous
constrained     the reset ports, timed by their set_max_delay alone             sections 2.3 and 8
coverage        3 points in constant code                                       none
mutants         5 mutants set aside by rule without proof, one surviving        none
                control mutant (``u_control.passes_left[1]`` stuck at 1)
size            nothing (25,505 logic cells of the 49,000 planned)              none needed
=============== =============================================================== =====================================

The rtl check pairs the registers of the RTL with those of the final
netlist by name. Run r12 failed it on 1,347 array flops, which synthesis
named by element (``u_detector.path[0][0]``) and the check's RTL reader by
bit of the whole array (``u_detector.path[83]``), and r14 paired them only
through a list of renamed registers. Synthesis names them as the RTL reader
does since run r17, and in r23 all 3,423 registers pair by name, the 91 new
ones of the change included. The check proved 3,083 of their next states
equal to the patched RTL and left the rest to random cycles.

Equivalence was not run to completion on the final netlist of r23 against
the patched RTL, while the final netlist of r19 was proved against its RTL
directly. The final netlist of release 1.2 is proved in two steps instead.
``make eco-eq`` proved the synthesized netlist of the patched RTL, the one
that r23 signed off, equal to the patched RTL with registers free, and the
equiv check of r23 proved every output and all 3,423 registers of the final
netlist equal to that synthesized netlist, with ``scan_en`` at 0. The own
checks of r23 did not yet include ``make eco-eq``, which ran beside them on
the same netlist.

The project's own scripts cover the targets that the sign-off command does
not measure. The table gives their results on the layout of r23. Every
script passed.

================================== ===================================================
Script                             Result on run r23
================================== ===================================================
scan shift, final netlist          8 chains flushed, 621 shift cycles a chain
four-state, RTL and final netlist  no control output unknown after reset
adaptation latency, RTL            9 cycles on sample slots, 10 on skip slots, limit 10
adaptation latency, final netlist  9 cycles on sample slots, 10 on skip slots, limit 10
loop accumulate slack, slow        +0.819 ns at the least (phase loop)
clock report, pin map, TopMetal2   passed (sections 3, 4 and 6)
decap capacitance                  2,119 pF (section 11)
view check                         passed at both corners (section 2.2)
integration trial                  passed on the LEF of release 1.2 (section 2.4)
fill timing, filled layout         setup +0.365 ns (slow), hold +0.054 ns (fast)
density                            every drawn layer within limits (section 12.2)
================================== ===================================================

The scripts that read the RTL, the cases or the model ran on the patched
copy of the sources. The loop slack of the phase loop fell from +1.309 ns in
r19 to +0.819 ns, because its worst path now runs through the cells of the
change (``u_timing.sums[55]`` to ``u_timing.phase[14]``). The canceller,
equalizer and t0 groups keep +1.127, +1.110 and +1.511 ns.

The sign-off command does not check the top's wires at the block's pins
for antennas (section 10), TM2.bR in the top's straps (section 4.2), the
top's timing against the block's models, or the test of the SRAMs (section
9).

12.2 Metal fill and density
---------------------------

The block carries its own metal fill on Metal1 to Metal5 and TopMetal1,
because the LEF closes those layers over the die and the top cannot fill
them there. The fill shapes lie in the block's top cell on the kit's filler
datatype (22), and the DEF holds them as fill. The change took out the
292,786 fill shapes of release 1.1 and drew the fill again with the same
rules on the changed layout. The table gives the rules of the fill, whose
derivation is in section 12.7 of the datasheet.

============ ================================= ============= ========================================
Layers       Shapes                            Spacing       Keep-out
============ ================================= ============= ========================================
Metal1-4     5, 2 and 1 um squares and bars    0.6 um        0.84 um from other shapes of the layer,
                                                             2 um from clock wires, 1 um from clock
                                                             wires on the layers above and below;
                                                             off the SRAMs, and Metal1 off every cell
Metal5       5 x 2 um bars and smaller         0.8 um        as Metal1-4, over the SRAMs too
TopMetal1    10 and 5 um squares and bars      3 um          3 um from the supply straps
TopMetal2    none                              -             the top's layer
============ ================================= ============= ========================================

The kit's density deck (``make density``: ``run_drc.py --density_only`` and
a measure of every 800 um window on the deck's grid) gave these figures on
the GDS of run r23. Every layer that the block draws lies within the kit's
limits over the die and in every window.

============ =========== ============= ============== ==============
Layer        Density     Limits        Least window   Largest window
============ =========== ============= ============== ==============
Activ        36.28%      35% to 55%    35.52%         38.66%
GatPoly      24.52%      15% or more   no window rule no window rule
Metal1       41.88%      35% to 60%    41.47%         42.58%
Metal2       38.11%      35% to 60%    26.38%         40.00%
Metal3       39.40%      35% to 60%    28.20%         41.16%
Metal4       43.16%      35% to 60%    31.79%         43.01%
Metal5       42.05%      35% to 60%    33.04%         42.19%
TopMetal1    38.15%      25% to 70%    no window rule no window rule
TopMetal2    0.00%       25% to 70%    no window rule no window rule
============ =========== ============= ============== ==============

Window limits are 25% to 75% on Metal1 to Metal5 and 25% to 65% on Activ. The
least Metal2 window (x 400 to 1,200 um, y 0 to 800 um, over the south records
and the logic) keeps 1.4 points over its minimum (1.8 points in release 1.1),
so the top should not cut the block's fill. TopMetal2 is left empty, and TM2.c
is the only rule that the deck reports. The top fills TopMetal2 over the whole
chip, over the block too, with its own fill and straps, and keeps its
TopMetal2 fill the kit's 3 um from its own straps. The global rules of every
layer apply to the whole chip, where the block counts with the figures above.

The sign-off command runs the kit's density rules only when its ``density``
option is set, and it cannot leave a layer out. Run once on the layout of
r19, the option failed the block on TM2.c alone, the 25% minimum of
TopMetal2, and passed every other rule (run r21). It is therefore off, and
``make density`` stands in. The fill adds to the capacitance that
the router's extraction gives, and the views' SPEF files and timing models
hold it. The extraction of sign-off does not read fill, so its slack
figures are those of the unfilled wiring, and ``make fill-timing`` times
the filled layout with the views' parasitics (datasheet 12.7). The table
gives its worst slack on the layout of r23 beside sign-off's slack of the
same layout without the fill.

============================ ============== ================= ====================================
Check                        Filled (ns)    Sign-off (ns)     Worst endpoint, filled
============================ ============== ================= ====================================
setup, slow, ``func``        +0.365         +0.462            ``u_timing.sums[19]``
hold, slow, ``func``         +0.226         +0.234            ``u_capture.pair_record[0]``
hold, fast, ``func``         +0.054         +0.061            ``u_capture.pair_record[0]``
setup, slow, ``shift``       +26.940        +26.955           ``u_control.running``
============================ ============== ================= ====================================

The filled layout keeps 0.097 ns less setup slack than sign-off's timing on
the same worst path, which lies in the logic of the change, and 7 to 8 ps
less hold slack on the ``cap_record[0]`` input path. The difference holds
the fill and the gap between the two extractions (section 2.3). On release
1.1 the filled layout kept +0.969 ns of setup slack and +0.089 ns of hold
slack at the fast corner (run r19).

13. Release 1.2 against release 1.1
===================================

The RTL of release 1.2 changes the timing unit alone. In release 1.1 every
pass of a retry restarted the phase at PHASE_INIT, so a later pass could lock
one sample away from pass 1 and its outputs could be framed one bit earlier
or later. From release 1.2 on, pass 1 keeps a straight line that its phase
follows late in the pass, and every later pass starts on that line, so the
written pass is framed as pass 1 was there. From release 1.9 the line is
the one through the means of pass 1's phase over the two halves of its
last three quarters, at a slope held within the lock range, kept in every
retry. The rule is specified in the
"Unzha-RRE read retry engine datasheet", section 5.7, in its form of
release 1.9, and the output stream's section of the "Unzha-RRE interface
definition" gives the framing rule and where it holds, including the
retries whose written pass is framed otherwise than pass 1: short
windows, and a pass 1 that slips a cycle before or inside its halves.
The ports, the registers and the protocols of the interface definition
are unchanged, and no bench run breaks the framing rule but the five
listed misses of the datasheet's section 13 (run r58).

The change was made on the routed and filled layout of release 1.1. The
table gives what it changed for a top.

=================== ==========================================================================
Item                Release 1.2 against release 1.1
=================== ==========================================================================
views               LEF and both Liberty files in ``views/eco1/``, every view in
                    ``build/eco/views/`` (``make eco-views``)
LEF                 the file of ``views/rre.lef`` byte for byte
pins and outline    unchanged (sign-off's frozen check found no change of pins, pin order or
                    outline)
supply straps       unchanged (section 4.1)
cells               3,277 added, 91 registers among them, 1,029 removed, none of release
                    1.1 moved or resized (31,014 placed cells against 28,766)
timing models       changed (table below)
scan                chain 5 holds 557 flops in place of 466, 621 shift cycles in place of 530
longest bench pass  4,170 cycles in place of 4,143
power, workload     25.26 mW in place of 24.54 mW (section 11)
decap               2,119 pF in place of 2,195 pF (section 11)
sign-off            SIGNOFF PASS in the clean run r24 and the release run r25; r23 had failed
                    on the goal of rerouted nets alone, whose bound was then derived again
                    (section 12.1)
=================== ==========================================================================

The top must time the block again with the models of ``views/eco1/``. A
comparison of the two releases' Liberty files gives the largest change of
each kind of arc in the table, as the figure of release 1.2 less that of
release 1.1. It was taken at every point of each arc's tables where both
files use the same index values, because 51 of the 622 tables of each model
moved some of their transition breakpoints. The largest change of each kind
lies on the same arc at both corners.

===================== ================== ========== ==========
Kind of arc           Arc                Slow (ns)  Fast (ns)
===================== ================== ========== ==========
minimum period        ``core_clk``       +0.603     +0.199
hold                  ``cap_record[0]``  +0.146     +0.050
setup                 ``ring_update``    -0.146     -0.056
minimum pulse width   ``core_clk``       +0.112     +0.049
clock to output       ``seq_done``       +0.071     +0.024
clock tree path, max  ``core_clk``       +0.065     +0.029
===================== ================== ========== ==========

The ``core_clk`` minimum period of the slow model rose from 7.501 to
8.105 ns, which leaves 0.365 ns at the 8.47 ns period, the setup slack of
the filled layout (section 12.2). The hold time of ``cap_record[0]`` grew by
0.146 ns at the slow corner, and this input carries the block's worst hold
path, +0.054 ns at the fast corner with the fill. A top that met hold on the
``cap_*`` ports with the models of release 1.1 must therefore check it again
with those of release 1.2. Scan test must allow for the longer chain 5
(section 9).

14. The 133 MHz grade
=====================

14.1 What stays
---------------

The 133 MHz grade of release 1.3 is release 1.2's function at 7.5 ns
(133 MHz at the slow corner), laid out afresh in release 1.2's outline and
pin map, so a top can place either grade in the same hole. Its views are
built by ``make g133-views`` into ``build/g133/views/``, and its LEF and
Liberty files are kept in ``views/g133/``. Its figures come from run r30,
the sign-off run of ``signoff/rre_133.toml`` with ``--record`` and the own
scripts (``make g133-own-checks``) on the layout of commit f38da2b, which
gave SIGNOFF PASS with 31 checks. The clean ``make signoff`` of commit
acdec77 (run r31) rebuilt that layout byte for byte and gave SIGNOFF PASS
for all three configurations, and the release run r32 gave SIGNOFF PASS
with nothing open. Sign-off's frozen check found the die,
core, pins, pin order and TopMetal1 layer equal to release 1.2's final
layout. The table gives what the grade keeps of release 1.2.

=================== ==========================================================================
Item                Grade against release 1.2
=================== ==========================================================================
LEF                 the file of ``views/eco1/rre.lef`` line for line, but for the antenna
                    figures of the pins (``make g133-lef-check``)
die, pins, straps   unchanged (sections 3 and 4)
ports, protocols    unchanged, as the "Unzha-RRE interface definition" gives them
resets, ring, test  unchanged ports, modes and reset lengths (sections 8 and 9)
``ring_clk``, shift 50 ns
integration trial   passed on the grade's LEF: 112 of 112 nets, 0 open, 0 router markers
=================== ==========================================================================

14.2 What differs
-----------------

The top must time the grade with the models of ``views/g133/`` and check
its antennas with the grade's LEF. The table gives what differs.

=================== ==========================================================================
Item                Grade against release 1.2
=================== ==========================================================================
``core_clk``        7.5 ns in place of 8.47 ns
port budgets        65, 45 and 50% of 7.5 ns, rounded to 0.1 ns (section 14.3)
timing models       ``views/g133/``, minimum ``core_clk`` period 7.218 ns slow
clock tree          its own, insertion delay 1.433 ns at the slow corner (section 14.4)
power, workload     29.64 mW in place of 25.26 mW (section 14.5)
antennas            63 inputs without a diode inside, in place of 55 (section 10)
scan                chains of 478 or 479 flops, 543 shift cycles in place of 621
decap               2,113 pF in place of 2,119 pF
=================== ==========================================================================

The scan inputs of the grade drive a buffer at their pins, so the eight
``scan_in`` ports join the inputs that need a diode from the top.

14.3 Port budgets
-----------------

The constraints of the grade give each interface its share of 7.5 ns,
rounded to 0.1 ns, which is at or above the share. The table gives the
budgets, which count from the mean clock arrival at the block's registers
as in section 7.

================================================= ======== ========== =========== =======
Ports                                             Clock    Input (ns) Output (ns) Share
================================================= ======== ========== =========== =======
``cap_*``                                         core_clk 4.9                    65%
``out_ready``                                     core_clk 3.4                    45%
``out_valid``, ``out_data``, ``out_last``         core_clk            3.4         45%
``seq_*`` inputs                                  core_clk 3.8                    50%
``seq_busy``, ``seq_done``                        core_clk            3.8         50%
``scan_in[1:7]``, ``scan_out[1:7]``               core_clk 3.0        3.0         40%
``ring_*``, ``scan_in[0]``, ``scan_out[0]``       ring_clk 20.0       20.0        40%
every port in the ``shift`` mode                  both     20.0       20.0        40% of 50 ns
================================================= ======== ========== =========== =======

The drive and load of section 7 (sg13g2_buf_4, 20 fF) hold for the grade.
The capture flops keep 1.407 ns of their 2.6 ns from the west pins, and
the sequencer inputs 0.576 ns (datasheet 14.4).

The table compares the two releases' slow and fast models. For each kind of
arc it gives the arc whose largest table value changed most, as the figure
of the grade less that of release 1.2.

===================== ========================== ========== ==========
Kind of arc           Arc                        Slow (ns)  Fast (ns)
===================== ========================== ========== ==========
minimum period        ``core_clk``               -0.887     -0.356
hold                  ``seq_window_first[1]``    -0.345     -0.116
clock to output       ``out_data[4]``            -0.339     -0.099
setup                 ``ring_capture``           +0.469     +0.172
clock tree path, max  ``core_clk``               -0.164     -0.045
===================== ========================== ========== ==========

The slow model's minimum ``core_clk`` period is 7.218 ns against release
1.2's 8.105 ns. The largest hold time of a ``cap_*`` input falls from 1.725
to 1.454 ns at the slow corner (``cap_valid``) and from 0.769 to 0.681 ns at
the fast one. The largest setup time of ``out_ready`` rises from 0.677 to
0.945 ns and of a ``seq_*`` input from 1.802 to 2.053 ns at the slow corner,
within the budgets' 7.5 ns periods.

14.4 Clocks
-----------

The grade's tree is built of sg13g2_buf_8 and sg13g2_buf_16 with at most
400 um between its cells, a leaf buffer for each SRAM and a buffer next to
each clock gate (datasheet 14.3). The table gives the insertion delay as
``scripts/clock_report.tcl`` reads it from run r30, as in section 6.

======== =========== ====== ===== ===== ===== ===== ==========
Clock    Sinks       Corner Min   Mean  Max   Skew  Early mean
======== =========== ====== ===== ===== ===== ===== ==========
core_clk 3,349 flops slow   1.332 1.445 1.504 0.172 1.308
core_clk 5 SRAMs     slow   0.884 0.886 0.889 0.004 0.802
ring_clk 74 flops    slow   0.598 0.605 0.608 0.010 0.548
core_clk 3,349 flops fast   0.589 0.646 0.679 0.090 0.584
core_clk 5 SRAMs     fast   0.393 0.398 0.403 0.010 0.360
ring_clk 74 flops    fast   0.269 0.274 0.278 0.009 0.248
======== =========== ====== ===== ===== ===== ===== ==========

All times are in ns. The SRAM branch leads the registers' mean by 0.559 ns
at the slow corner and 0.247 ns at the fast one. Sign-off's clock check
gives the mean arrival without derates, 1.433 ns for ``core_clk`` at the
slow corner, and 47 ps of skew between the ``core_clk`` registers on port
paths, against 95 ps in release 1.2. The top balances its tree against
these figures as section 6 says for release 1.2. The slowest edge of the
tree is 129.5 ps at the slow corner with the fill and maximum RC, at the
root buffer's input, and 68.3 ps at the fast corner
(``scripts/clock_slew.tcl``, every tree pin, both modes).

14.5 Power and drop
-------------------

The sign-off power check of run r30 ran the sustained replay workload
(191.9 us at 7.5 ns) on the grade's final netlist at the typical corner.

======================= ==========
Part                    Power (mW)
======================= ==========
total                   29.64
internal                21.88
switching               7.70
leakage                 0.055
clock                   7.77
sequential              15.97
combinational           5.22
SRAMs                   0.67
======================= ==========

The workload takes 5,688 nJ, and the average current is 24.7 mA a rail.
The clock power rose from 5.75 mW in release 1.2 to 7.77 mW, with the
period and with the larger tree cells. The static drop with the straps as
ideal sources is 0.666 mV (0.056%) on VDD and 0.475 mV (0.040%) on VSS, so
the top keeps 2.94% a rail. Along one strap, the lumped estimate of section
5 scales with the current: 0.71 mA a strap gives 4.0 mV with one TopMetal2
crossing at one end of the block and 1.0 mV with one at mid-height.

14.6 Checks of the grade
------------------------

Every own script passed on the grade's layout in run r30. The table gives
their results.

================================== ===================================================
Script                             Result on run r30
================================== ===================================================
scan shift, final netlist          8 chains flushed, 543 shift cycles a chain
four-state, RTL and final netlist  no control output unknown after reset
adaptation latency, RTL and final  9 cycles on sample slots, 10 on skip slots, limit 10
netlist
loop accumulate slack, slow        phase loop +0.627 ns, canceller +0.524, equalizer
                                   +0.507, t0 +0.894
clock report, slow and fast        passed (section 14.4), start utilization 54.21%
clock slew, every tree pin         129.5 ps slow, 68.3 ps fast, both modes, limit 150
pin map, TopMetal2                 passed
LEF against release 1.2            equal but for 774 antenna lines
decap capacitance                  2,113 pF
view check                         passed, largest difference 13.6 ps (``cap_valid``)
integration trial                  passed on the grade's LEF
fill timing, filled layout         setup +0.301 ns (slow), hold +0.084 ns (fast)
density                            every drawn layer within limits, least window
                                   Metal2 26.14%
================================== ===================================================

The notes of section 12.1 hold for the grade as for release 1.2, but for
the frozen check, which holds pins, pin order, outline and TopMetal1 alone,
and the rtl check, which left 349 of 11,598 compare points to random
cycles. The grade's final netlist was proved equal to its synthesized
netlist by sign-off's equiv check, and the placed netlist equal to the RTL
by ``make g133-eq`` in CI.

15. The low-power build
=======================

15.1 What stays
---------------

The low-power build of release 1.4 is release 1.2's function at 8.47 ns
(118 MHz at the slow corner) with less power on the sustained workload,
laid out afresh in release 1.2's outline and pin map, so a top can place
it in release 1.2's hole. Its views are built by ``make lp-views`` into
``build/lp/views/``, and its LEF and Liberty files are kept in
``views/lp/``. Its figures come from run r36, the sign-off run of
``signoff/rre_lp.toml`` with ``--record`` and the own scripts
(``make lp-own-checks``) on the layout of commit dd924bf. Sign-off's frozen
check found the die, core, pins, pin order and TopMetal1 layer equal to
release 1.2's final layout. The table gives what the build keeps of
release 1.2.

=================== ==========================================================================
Item                Build against release 1.2
=================== ==========================================================================
LEF                 the file of ``views/eco1/rre.lef`` line for line, but for the antenna
                    figures of the pins (``make lp-lef-check``)
die, pins, straps   unchanged (sections 3 and 4)
ports, protocols    unchanged, as the "Unzha-RRE interface definition" gives them
``core_clk``        8.47 ns, and the port budgets of section 7
resets, ring, test  unchanged ports, modes and reset lengths (sections 8 and 9)
integration trial   passed on the build's LEF: 112 of 112 nets, 0 open, 0 router markers
=================== ==========================================================================

15.2 What differs
-----------------

The top must time the build with the models of ``views/lp/`` and check its
antennas with the build's LEF. The table gives what differs.

=================== ==========================================================================
Item                Build against release 1.2
=================== ==========================================================================
power, workload     19.29 mW in place of 25.26 mW (section 15.4)
current, workload   16.1 mA a rail in place of 21.0 mA
static drop         0.052% on VDD and 0.034% on VSS, in place of 0.064% and 0.040%
clock gates         48 in place of 37 (section 15.3)
registers           2,875 in place of 3,423
clock tree          its own, insertion delay 1.31 ns at the slow corner (section 15.5)
timing models       ``views/lp/``
antennas            61 inputs without a diode inside, in place of 55 (section 10)
scan                chains of 400 or 401 ``core_clk`` flops, 465 shift cycles in place of 621
decap               2,223 pF in place of 2,119 pF
=================== ==========================================================================

The scan inputs of the build drive a buffer at their pins, so the eight
``scan_in`` ports join the inputs that need a diode from the top.

15.3 Clock gates in the netlist
-------------------------------

The build's netlist has fourteen clock gates more than release 1.2's,
eleven in the table and three of the timing unit below it, each
an sg13g2_slgcp_1 whose ``SCE`` pin is ``scan_en``, so every one is open
in a scan shift. A top that runs its own tests, or that checks the block's
power with its own activity, should know their enables (datasheet 15.2
and 15.3).

================================ ============================================ ===========================
Gate (instance ``u_cell`` below) Enable                                       Open in the workload
================================ ============================================ ===========================
``u_regs.u_config_gate``         accepted register write                      never (no writes)
``u_control.u_window_gate``      ``seq_start`` while idle                     once a retry
``u_timing.u_sums_gate``         pass-1 loop updates, pass and retry starts   2.0% of cycles
``u_ring.u_read_gate``           register read command                        never (no reads)
``u_replay.u_gate_pass``         pass start, replay not idle                  64.6% of cycles
``u_capture.u_gate_state``       accepted pair, or a closed capture armed     32.1% of cycles
``u_output.u_gate_count``        output bit taken, retry start                16.1% of cycles
``u_output.u_gate_write``        output word written, retry start             2.0% of cycles
``u_output.u_gate_read``         output word read, retry start                2.0% of cycles
``u_canceller.u_update_gate``    detector's metric stage valid                64.5% of cycles
``u_equalizer.u_update_gate``    detector's metric stage valid                64.5% of cycles
================================ ============================================ ===========================

The open shares are those of the power profile of run r36 on the
workload. The line through the halves (datasheet 5.7 and 15.2) adds four
gates of the timing unit that open in pass 1 and on a retry start alone:
``u_timing.u_recip_gate`` for the 16 cycles of the reciprocal's division,
``u_timing.u_halves_gate`` on the updates of the last three quarters,
``u_timing.u_half_work_gate`` on the multiplier's steps and
``u_timing.u_kept_gate`` when the line loads; their shares were not
measured. The registers behind a gate still load in every cycle in which
release 1.2's would, and sign-off proves the final netlist equal to the
build's RTL as for release 1.2.

15.4 Power and drop
-------------------

The sign-off power check of run r36 ran the sustained replay workload
(215.9 us at 8.47 ns) on the build's final netlist at the typical corner.

======================= =========== ==========
Part                    Release 1.2 Build (mW)
======================= =========== ==========
total                   25.26       19.29
internal                18.29       13.56
switching               6.91        5.67
leakage                 0.055       0.057
clock                   5.75        4.01
sequential              14.16       10.07
combinational           4.76        4.61
SRAMs                   0.60        0.60
======================= =========== ==========

The workload takes 4,164 nJ, against 5,452 nJ, and the average current is
16.1 mA a rail. The static drop with the straps as ideal sources is
0.627 mV (0.052%) on VDD and 0.402 mV (0.034%) on VSS, so the top keeps
2.95% a rail. Along one strap, the lumped estimate of section 5 scales
with the current: 0.46 mA a strap gives 2.6 mV with one TopMetal2 crossing
at one end of the block and 0.6 mV with one at mid-height.

15.5 Clocks
-----------

The build's tree aims at 130 ps at the registers, with its trunks repaired
to 115 ps by the estimate, a leaf buffer for each SRAM and a buffer next to
each clock gate (datasheet 15.4). The table gives the insertion delay as
``scripts/clock_report.tcl`` reads it from run r36, as in section 6.

======== =========== ====== ===== ===== ===== ===== ==========
Clock    Sinks       Corner Min   Mean  Max   Skew  Early mean
======== =========== ====== ===== ===== ===== ===== ==========
core_clk 2,801 flops slow   1.238 1.307 1.357 0.119 1.182
core_clk 5 SRAMs     slow   0.932 0.958 1.060 0.128 0.867
ring_clk 74 flops    slow   0.468 0.480 0.486 0.018 0.434
core_clk 2,801 flops fast   0.561 0.590 0.627 0.066 0.534
core_clk 5 SRAMs     fast   0.425 0.442 0.493 0.068 0.400
ring_clk 74 flops    fast   0.220 0.227 0.232 0.012 0.206
======== =========== ====== ===== ===== ===== ===== ==========

All times are in ns. The SRAM branch leads the registers' mean by 0.349 ns
at the slow corner and 0.148 ns at the fast one. Sign-off's clock check
gives the mean arrival without derates, 1.292 ns for ``core_clk`` at the
slow corner, and 39 ps of skew between the ``core_clk`` registers on port
paths, against 95 ps in release 1.2. The slowest edge of the tree is
130.4 ps at the slow corner with the fill and maximum RC and 67.9 ps at
the fast corner (``scripts/clock_slew.tcl``, every tree pin, both modes).

15.6 Checks of the build
------------------------

Every own script passed on the build's layout in run r36. The table gives
their results.

================================== ===================================================
Script                             Result on run r36
================================== ===================================================
scan shift, final netlist          8 chains flushed, 465 shift cycles a chain
four-state, RTL and final netlist  no control output unknown after reset
adaptation latency, RTL and final  9 cycles on sample slots, 10 on skip slots, limit 10
netlist
loop accumulate slack, slow        phase loop +1.180 ns, canceller +1.020, equalizer
                                   +1.104, t0 +1.531
clock report, slow and fast        passed (section 15.5), start utilization 52.68%
clock slew, every tree pin         130.4 ps slow, 67.9 ps fast, both modes, limit 150
pin map, TopMetal2                 passed
LEF against release 1.2            equal but for 760 antenna lines
decap capacitance                  2,223 pF
view check                         passed, largest difference 14.3 ps (``cap_valid``)
integration trial                  passed on the build's LEF
fill timing, filled layout         setup +0.874 ns (slow), hold +0.094 ns (fast)
density                            every drawn layer within limits, least window
                                   Metal2 27.45%
clock gates against release 1.2    proved (``make lp-enable-proof``)
update vectors against release 1.2 proved by k-induction (``make lp-vector-proof``)
================================== ===================================================

16. The spare-cell base and the ERASED change
=============================================

16.1 The base
-------------

Release 1.5 lays out the low-power build again with 20 clusters of spare
cells (datasheet section 16), so that a fault found after tape-out can be
mended in metal. The base keeps the build's function, netlist, outline,
pins and TopMetal1 straps, so a top places it in release 1.2's hole as it
would the build. Its views are built by ``make spare-views`` into
``build/spare/views/`` and its LEF and Liberty files are kept in
``views/spare/``. A top needs no new setting for the spares: they are
ordinary cells of the netlist with their inputs tied low and their outputs
open, and the spare flops sit in the scan chains.

16.2 Spare map
--------------

The table gives the place of each cluster, the lower left corner of its
row span, which is 87 um long and one row high. Every cluster holds two
each of inverter, NAND2, NOR2, AND2 and OR2, one each of AOI21, OAI21,
XOR2, MUX2, sg13g2_buf_2, sg13g2_dlygate4sd3_1 and sg13g2_sdfrbpq_1, four
low ties that hold the inputs and one high tie. Cells are named
``spare_cNN_KIND_K`` and ties ``spare_cNN_tielo_K`` and ``spare_cNN_tiehi_0``.

======== ============== ============== =========================================
Cluster  x (um)         y (um)         Where
======== ============== ============== =========================================
c00-c05  157 to 1,628   344            south row of the band, pitch 294 um
c06-c11  157 to 1,628   597            middle row of the band
c12-c16  157 to 1,295   847            north row of the band (c16 at 1,295, left
                                       of the output record's halo)
c17      1,628          930            rows above the output record
c18      893            113            south channel between the records
c19      893            1,077          north channel between the records
======== ============== ============== =========================================

``make spare-report`` lists every spare with its place and state on the
base's database, and measures the reach of each kind (at most 313 um from
any row point, limit 320 um).

16.3 Making a metal change on the base
--------------------------------------

A change is made on the base's final database (``build/spare/layout``,
``6_final.odb``) in a stage of its own, as ``flow/eco_spare.tcl`` does for
the ERASED flag.

1. Write the change in RTL as patches on the build's sources, synthesize
   them (as ``make eco2-synth``) and map the new logic by hand onto the
   kinds of the spare map, keeping each gate within one or two clusters of
   its loads.
2. Find the nets by query on the database, take each gate's free spare
   by place, a decode from the cluster beside the unit that feeds it
   (a spare is free while all its inputs hang on its cluster's low ties),
   keep every used spare within 320 um of the design pins that it
   connects, lift don't-touch from the used spares and their tie nets,
   rewire, and set don't-touch again. Tie an input that the
   change leaves unused to the cluster's high or low tie as its logic
   needs.
3. Destroy the wires of every net whose pins changed, route incrementally
   (``global_route -start_incremental`` and ``-end_incremental``,
   ``detailed_route``), clear the fill around the new wires and draw it
   again there, and leave TopMetal1 alone.
4. Sign the change off with ``[frozen]`` keeping ``base_layers``, pins,
   pin order, outline and TopMetal1, ``files.synth`` set to the patched
   RTL synthesized, and goals of no cell added, removed, moved or resized
   and a bound on the rerouted nets, as ``signoff/rre_eco2.toml`` does.
   Run the spare report with ``CHECK_SPARE_USED_OK=1`` to list the used
   spares.

A used spare flop keeps its clock, reset and chain, so scan needs no
change, but a used flop's Q then also drives logic, and the shift of its
chain must be simulated again (``scripts/scan_shift``).

16.4 The ERASED change
----------------------

Release 1.5's change adds STATUS bit 5, ERASED (datasheet section 17), in
metal on the base, as configuration ``rre_eco2``. Its views are built by
``make eco2-views`` into ``build/eco2/views/`` and kept in
``views/eco2/``. The LEF is the base's, and a top that already holds the
base needs only the new timing models and GDS. The change used 8 gates and
a flop of clusters c11, c03 and c09 and rerouted the patch's 25 nets
(run r43). Its ports,
protocols, latencies and pass lengths are the build's, and STATUS reads
bit 5 as given by the "Unzha-RRE interface definition".

17. The compact derivative
==========================

17.1 Block
----------

Release 1.6 adds ``rre_compact``, release 1.5's function with the ERASED
flag in its RTL, laid out afresh in an outline of its own for a chip with
less room (datasheet section 18). Its ports, protocols, latencies, pass
lengths, STATUS bits, clocks, resets, scan chains and port budgets are
those of the ERASED change, and its views are built by ``make
compact-views`` into ``build/compact/views/``, with the LEF and Liberty
files kept in ``views/compact/``. It does not fit release 1.2's hole: the
top gives it a place of its own.

=================== ====================== =======================
Outline             Width x height         Area
=================== ====================== =======================
die                 1729.44 x 922.32 um    1.595 mm2
core                1709.28 x 899.64 um    1.538 mm2
=================== ====================== =======================

17.2 Pin map
------------

Every group keeps release 1.2's edge, order and layer, so a top's
floorplan keeps its directions. The table gives the positions of the pin
centres along each edge, from the block's lower left corner. Each pin is
0.2 x 0.8 um (south) or 0.8 x 0.2 um (west and east), flush with the edge.

============================== ======= ======= ========= ==============================
Pins, in order                 Edge    Layer   Pitch     Centres
============================== ======= ======= ========= ==============================
``cap_valid``, ``cap_first``,  west    Metal3  2.52 um   y 437.22 to 485.10 um
``cap_record``, ``cap_data``
``out_valid``, ``out_ready``,  east    Metal3  2.52 um   y 294.84 to 380.52 um
``out_last``, ``out_data``
``seq_start``, ``seq_passes``, south   Metal2  1.44 um   x 824.64 to 863.52 um
``seq_window_first``,
``seq_window_len``
``core_clk``                   south   Metal2  -         x 864.96 um
``core_rst_n``, ring, ``seq``  south   Metal2  1.44 um   x 866.40 to 905.28 um
outputs, scan
============================== ======= ======= ========= ==============================

``make compact-own-checks`` prints every pin with its place and layer
(``scripts/pin_map.tcl``).

17.3 Supplies
-------------

VDD and VSS are the block's vertical TopMetal1 straps, 2.2 um wide and the
full height of the die: 34 of each net, VDD from x 22.58 um and VSS from
x 47.78 um, each net every 50.4 um. TopMetal2 is left to the top, which
joins the straps from it with vias only, as for the base. The Metal5
straps stay inside the SRAM outlines.

17.4 Spare map
--------------

The derivative has 14 clusters of the kinds and counts of section 16.2,
named as in the base. The table gives the middle of each cluster's row
span along x and the bottom of its row. A span is 87.8 um long and one row
high.

======== ============== ============== =========================================
Cluster  x (um)         y (um)         Where
======== ============== ============== =========================================
c00-c05  152 to 1,577   340            south row of the band, pitch 284.9 um
c06-c09  152 to 1,007   578            north row of the band
c10      1,239          578            north row, west of the output record's
                                       halo
c11      1,577          665            rows above the output record
c12      864            113            south channel between the records
c13      864            813            north channel between the records
======== ============== ============== =========================================

A metal change on the derivative is made as section 16.3 gives for the
base, on ``build/compact/layout``.

17.5 Clocks, power and drop
---------------------------

The table gives the derivative's figures that a top plans with, from
sign-off and the own scripts on its layout (run r45). Its port budgets are
the base's and count, as there, from the mean register clock arrival.

============================================ ==========================
Figure                                       Derivative
============================================ ==========================
``core_clk`` insertion, slow / fast, mean    1.46 / 0.67 ns
``core_clk`` register skew, slow / fast      0.425 / 0.211 ns
``ring_clk`` insertion, slow / fast, mean    0.49 / 0.23 ns
SRAM clock pins against the registers, slow  0.08 ns ahead
power, workload, typical                     19.35 mW
static drop, straps as ideal sources         0.055%
decap                                        722 pF
============================================ ==========================

The drop leaves the top 2.9% a rail. The decap is a third of the base's,
because the denser rows leave fewer gaps, so a top that counted on the
base's 2.2 nF near the block must add the difference.
