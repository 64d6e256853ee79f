.. ===========================================================================
.. r40_eco2.rst : the ERASED flag in metal on the base
.. ===========================================================================

==========================================
r40 ERASED flag, metal-only ECO
==========================================

``make eco2-final`` ran ``flow/eco_spare.tcl`` on the base of run r39, and
the result of commit 9b4221d was signed off with ``signoff run
signoff/rre_eco2.toml --record``. The ECO's own scripts ran on it (``make
eco2-own-checks``).

The script found the nets of the change by query, each one alone:

=================== ====================================================
Role                Net
=================== ====================================================
bit valid           ``u_detector.bit_valid``
last pass           ``u_control.last_pass``
reliability code    ``u_detector.bit_reliability[2:0]``
clear bit           ``u_ring.command[5]``
STATUS write select ``_14182_``
STATUS read select  ``_08451_``
read data of bit 5  ``_08652_``, the D input of ``u_ring.core_read_data[5]``
=================== ====================================================

Cluster c09, at (1,040, 597) um, had the least wire to these nets' drivers
and took all nine cells. The table gives each used spare and the farthest
pin of its nets.

=================== ======================= ==============
Spare               Role                    Farthest pin
=================== ======================= ==============
``flop_0``          ERASED                  63 um
``or2_0``           code bits 0 or 1        724 um
``nor2_0``          code 0                  733 um
``and2_0``          bit valid, last pass    525 um
``and2_1``          set term                10 um
``nand2_0``         hold unless cleared     275 um
``a21oi_0``         next state, low         41 um
``inv_0``           next state              63 um
``mux2_0``          STATUS read of bit 5    176 um
=================== ======================= ==============

The detector's code register lies about 700 um from c09, beyond the reach
of the plan, because the flag joins terms of four units. By the stage's
own timing the paths keep ample slack: into the flag's D +5.698 ns from
``core_clk`` registers and +4.573 ns from the ring's command register (its
8.47 ns bound), and through the read multiplexer +1.640 ns (ring bound)
and +3.400 ns (``core_clk``). Hold into the flag is +0.312 ns at the fast
corner. Sign-off's timing, read out in the review (row M1), puts the
multiplexer path at +1.283 ns against +1.905 ns on the base, and the
reliability flops, which now drive 0.16 pF, at 1.0 ns of slew in place of
0.3 ns, so that their paths into the output record lose up to 0.66 ns.
Cluster c11 lies within 80 um of them and would have kept those wires
short.

22 nets lost their wires and were routed again, 8 of them new. The first
run cleared the fill under the new guides, widened by 1 um, and the kit's
deck then found 94 fill shapes under 0.42 um from new wires that had left
their guides near pins (rules M3Fil.c, M4Fil.c and M5Fil.c). The fill
script now also drops the fill within its keep-out of each rerouted net's
wires. In the run recorded here, 1,612 fill shapes were cleared under the
guides and 169 more near the wires, and 1,430 were drawn again in the
cleared areas (Metal2 213, Metal3 215, Metal4 361, Metal5 641).

::

   slack in ns      before    after
     func  setup_slow   0.962    0.961
     func  hold_fast    0.103    0.097
     shift hold_fast    0.097    0.094
   router DRC markers 0
   antenna violations 0

   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  goals        10 of 10 items passed
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=24
            power_mw=18.909 setup_slack_ns=0.962 hold_slack_ns=0.086
   SIGNOFF PASS rre_eco2: 31 passed; not applicable: levels, faults, record

Sign-off counts 24 rerouted nets, against the patch's 22 and a bound of 30.
A comparison of the two final DEFs net by net finds the 22 and one
neighbour, ``_10919_``, which the router moved to clear its one Metal2
marker (``net3512`` in the first run); the 24th net of sign-off's count
was not traced. The frozen check found the
cells, fill cells, pins, outline and TopMetal1 unchanged, and the
equivalence check proved the ECO's netlist equal to the patched RTL
synthesized, with the spare flop in place of the synthesized
``u_regs.sticky[5]``.

The workload draws 18.91 mW against the base's 19.11 mW. The power check
simulates each configuration with its own testbench and cases, and the
activity differs between the two runs: the SRAMs draw 0.586 against
0.598 mW and the registers 10.06 against 10.16 mW, with the same cells.
The spare report lists the nine used spares and passes with
``CHECK_SPARE_USED_OK=1``.

The ECO's own scripts passed: scan shift through all 8 chains (467 shift
cycles, the used flop in its place), four-state and latency on the patched
RTL and the final netlist (9 and 10 cycles), loop slack (phase loop
+1.268 ns, canceller +1.041, equalizer +1.251, t0 +1.533), clock report at
both corners, tree-pin slew at both corners and modes (138.2 ps slow,
71.2 ps fast), pin map, TopMetal2, decap (2,202.8 pF, the base's), the view
check and its integration trial (112 of 112 nets), the LEF against release
1.2's (equal but for 775 antenna lines), the spare report, timing of the
filled layout (setup +0.876 ns, hold +0.078 ns) and density (least window
Metal2 27.41%).
