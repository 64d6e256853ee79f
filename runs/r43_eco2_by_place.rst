.. ===========================================================================
.. r43_eco2_by_place.rst : the ERASED change with spares chosen by place
.. ===========================================================================

==========================================
r43 ERASED flag, spares chosen by place
==========================================

In run r40 the ECO script took every gate of the flag from the one cluster
with the least summed distance to all the drivers, ``spare_c09``. The
detector's code register stands about 600 um from it, beyond the spare
reach of 320 um of datasheet section 16.3, while ``spare_c11`` lies within
60 um. The three reliability flops then drove 0.15 to 0.16 pF at up to
1.0 ns of slew, and their own paths into the output record lost up to
0.66 ns (review row M1).

``flow/eco_spare.tcl`` now describes the change as a table of gates, each
with its spare kind and the signal on each pin, and chooses the spares by
place. A gate whose inputs all come from one unit, directly or through
gates already grouped with it, joins that unit's group, so the OR2 and
NOR2 of the code-0 decode form the group ``u_detector``. Every other gate
is a group alone. The cost of a choice is the wire of the whole change,
from each gate to the design pins that it connects and to the gates that
drive its inputs. The search puts the whole change into each cluster in
turn and moves one group at a time while the wire shrinks, and it keeps
the end with the least wire, 2,426 um. A single pass of moves from one
start stopped with the flag's logic in ``spare_c03`` beside the AND2 of
bit valid and last pass, 832 um from the decode, which is why every
cluster is tried as a start.

The stage then stops when a used spare lies more than ``ECO_SPARE_REACH``
(the base's ``SPARE_REACH``, 320 um) from a design pin that it connects,
unless ``ECO_FAR_SPARE_REASON`` names the reason, which is empty in
``eco2/config.mk``. The wires between gates of the change are not bounded,
since the decode's one output must cross the block to the flag.
``make eco2-plan`` runs the choice and the netlist edits alone on the base
and lists the nets that the change touches. ``make eco2-reach-bad`` runs
the same choice with a reach of 40 um and passes only if the stage stops
on the reach. It failed as it should:

::

   ECO: spare_c11_or2_0 (any_code) lies 53.7 um from u_detector.bit_reliability[0]$_DFF_PP0_/Q, beyond the reach of 40 um
   ...
   ECO: spare_c09_mux2_0 (read) lies 176.2 um from u_ring.core_read_data[5]$_DFFE_PP_/D, beyond the reach of 40 um
   Error: eco_spare.tcl, 523 10 pins lie beyond the reach of 40 um of their spares and the run names no reason
   the spare choice stopped on the reach, as it must

The choice of ``make eco2-final``, from ``eco_spare.rpt``, is given in the
table (farthest design pin and farthest gate of the change, in um).

========== ======================= ====================== ======== ===========
Role       Spare                   Function               Design   Change
========== ======================= ====================== ======== ===========
any_code   ``spare_c11_or2_0``     code bit 0 or 1        53.7     12.7
no_code    ``spare_c11_nor2_0``    code 0                 50.0     579.1
take       ``spare_c03_and2_0``    bit valid, last pass   260.0    256.6
set_term   ``spare_c09_and2_1``    set term               -        579.1
keep       ``spare_c09_nand2_0``   hold unless cleared    180.2    25.2
next_low   ``spare_c09_a21oi_0``   next state, low        -        33.1
next       ``spare_c09_inv_0``     next state             -        63.4
flag       ``spare_c09_flop_0``    ERASED                 -        63.4
read       ``spare_c09_mux2_0``    STATUS read of bit 5   176.2    20.4
========== ======================= ====================== ======== ===========

Before the run the change's net list held 25 nets: the 8 new ones, 10
that gain or lose a pin and 7 tie nets (four in c09, two in c11, one in
c03). The bound on rerouted nets in ``signoff/rre_eco2.toml`` was set from
it to 25 and one neighbour for each new net, 33. The two final DEFs,
compared net by net (``scripts/rerouted_nets.py``), differ in 27 nets: the
25 and two neighbours that the router moved. ``_10919_`` (an inverter
output beside c09, moved in run r40 as well) and ``_19775_`` (a NOR4 to
OAI21 net beside c03) lose at most 0.011 ns of setup slack.

The figures below were measured at the slow corner in ``func`` with
``scripts/eco_nets.tcl``, on each layout's extracted slow SPEF of its
views, without the sign-off command's OCV derate. Slack is the worst setup
slack of each flop's own paths (all into the output record), and of the
STATUS read path into ``u_ring.core_read_data[5]``.

========================================= ============ ============ ============
Figure                                    Base (r39)   ECO r40      ECO r43
========================================= ============ ============ ============
spares used                               -            9 in c09     2 in c11, 1 in
                                                                    c03, 6 in c09
``bit_reliability[0]`` wire, slew         150 um,      736 um,      203 um,
                                          0.33 ns      1.01 ns      0.33 ns
``bit_reliability[1]`` wire, slew         162 um,      753 um,      212 um,
                                          0.32 ns      0.92 ns      0.38 ns
``bit_reliability[2]`` wire, slew         117 um,      752 um,      154 um,
                                          0.27 ns      0.99 ns      0.32 ns
reliability flops' load                   0.041 to     0.146 to     0.050 to
                                          0.051 pF     0.161 pF     0.059 pF
``bit_valid`` wire, slew                  65 um,       304 um,      255 um,
                                          0.13 ns      0.37 ns      0.31 ns
``last_pass`` wire, slew                  528 um,      699 um,      525 um,
                                          0.59 ns      0.86 ns      0.64 ns
``bit_reliability[0]`` paths              +6.593 ns    +5.970 ns    +6.592 ns
``bit_reliability[1]`` paths              +6.588 ns    +6.037 ns    +6.528 ns
``bit_reliability[2]`` paths              +6.604 ns    +5.945 ns    +6.550 ns
reliability paths through the spares      -            +5.704 ns    +5.379 ns
STATUS read path                          +1.773 ns    +1.125 ns    +1.119 ns
STATUS read path, sign-off's timing       +1.905 ns    +1.283 ns    +1.277 ns
neighbour ``_10919_``                     +1.255 ns    +1.256 ns    +1.257 ns
neighbour ``_19775_``                     +1.297 ns    +1.299 ns    +1.286 ns
nets rerouted (DEF compare)               -            23           27
========================================= ============ ============ ============

The reliability flops' own paths now lose at most 0.06 ns against the
base. The one wire that crosses the block is ``eco2_reliability_zero``,
622 um from the NOR2 in c11 to the set term in c09, which the size-1 NOR2
drives at 0.086 pF and 1.10 ns of slew, within the library's 2.5 ns. It
lies only on the paths into the flag, which keep +5.379 ns or more. The
STATUS read path is not improved. The multiplexer stays in c09, the
cluster nearest its three design pins at 165 to 176 um, and its own delay
and the wires to it and back take the 0.6 ns that the path lost in
run r40. That is within the 1.1 ns that datasheet section 16.3 allows a
spare path. The sign-off command's STATUS read path:

::

   6.4264 v _32041_/Y (sg13g2_o21ai_1)
   6.8248 v spare_c09_mux2_0/X (sg13g2_mux2_1)
   6.8284 v u_ring.core_read_data[5]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
   1.2766   slack (MET)

The stage's own report:

::

   ECO: 2426.0 um of wire from the spares, by group
   ECO: 25 nets touched, 8 of them new
   ECO: 1489 fill shapes cleared under the new guides
   ECO: 134 fill shapes dropped near the rerouted wires
   slack in ns      before    after
     func  setup_slow   0.962    0.961
     func  hold_fast    0.103    0.097
     shift hold_fast    0.097    0.097
   router DRC markers 0
   antenna violations 0

``make eco2-final``, ``make eco2-views``, ``signoff run
signoff/rre_eco2.toml --record -j 4`` and ``make eco2-own-checks`` then
ran on the new layout. The sign-off run passed:

::

   PASS  frozen       5 of 5 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  slack        39 of 39 items passed, 427 s
   PASS  drc          3 of 3 items passed, 1478 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: ... power_mw=18.904 ... setup_slack_ns=0.96243 hold_slack_ns=0.086758 ...
   SIGNOFF PASS rre_eco2: 31 passed; not applicable: levels, faults, record

Sign-off counts 28 rerouted nets against the bound of 33, and no cell
added, removed, moved or resized. The DEF compare finds 27, so one net of
sign-off's count was not traced, as in run r40 (24 against 23). The
workload draws 18.90 mW against 18.91 mW in run r40. The recorded run
wrote ``runs/signoff.csv`` again, and its ``rre_eco2`` row came out the
same as the committed one.

The slow and fast Liberty views changed by up to 2 ps in the
``seq_passes`` setup constraints, and the new ones were committed. The
ECO's own scripts passed (``make eco2-own-checks``): scan shift through
all 8 chains (467 shift cycles), four-state and latency on the patched RTL
and the final netlist (9 and 10 cycles), loop slack (phase loop +1.264 ns,
canceller +1.041, equalizer +1.251, t0 +1.533), clock report and tree-pin
slew at both corners and modes (138.2 ps slow, 71.1 ps fast), pin map,
TopMetal2, decap (2,202.8 pF), the spare report, the view check and its
integration trial (112 of 112 nets), the LEF against release 1.2's (equal
but for 775 antenna lines), timing of the filled layout (setup +0.876 ns,
hold +0.078 ns) and density (least window Metal2 27.41%).

``make eco2-final`` also rebuilt the base's layout stages, because the
base's flow scripts are newer in the checkout than its databases. The
rebuilt ``6_final.odb`` is byte for byte the one that run r40 started
from, so the base did not change. The slack figures of ``eco_nets.tcl``
carry no OCV derate and are not the sign-off figures, and hold was not
measured per path.
