.. ===========================================================================
.. r39_spare_base.rst : spare plan and closure of the base
.. ===========================================================================

==========================================
r39 Spare-cell base, plan and closure
==========================================

The low-power build's netlist was laid out afresh with the 20 clusters of
datasheet section 16 (``make spare-final``), and the layout of commit
9b4221d was signed off with ``signoff run signoff/rre_spare.toml
--record``. The base's own scripts ran on it (``make spare-own-checks``).
Four attempts came before it, each judged at the stage where it failed.

============ ============================================== ===============================================
Attempt      What was seen                                  Change
============ ============================================== ===============================================
1            the north-east cluster fell to y 650 um, 278   soft blockages no longer take row spans from
             um off its site, since soft blockages cover    the clusters; the site moved into the rows
             the rows above the output record               above the record (y 930 um)
2            the tree builder put an ``sg13g2_inv_8`` at    root named ``sg13g2_buf_16``
             the ``core_clk`` root, and the SRAM branch
             stopped the flow (it would see the inverted
             clock)
3            a buffer list for the whole tree instead:      not taken
             register arrivals spread 0.449 ns, against
             0.119 ns in the build
4            tree mostly of inverters, which the trunk      the trunk repair upsizes inverters too (22,
             repair skipped: ``clkbuf_1_0_0_core_clk``       2 and 1 cells in three rounds)
             (``sg13g2_inv_2``) left 176.1 and 177.0 ps
             at the slow corner, over 150 ps
============ ============================================== ===============================================

The timing check of the filled layout also counted the 340 open spare
outputs as drivers without parasitics. It now counts an output without a
net apart, and still fails on any other unannotated driver.

::

   PASS  frozen       4 of 4 items passed
   PASS  rebuilt      3 of 3 items passed
   figures: power_mw=19.112 setup_slack_ns=0.963 hold_slack_ns=0.087 synth_cells=26320
            registers=2875 placed_cells=30858 ir_drop_pct=0.046 clock_skew_ns=0.159 port_skew_ns=0.094
   SIGNOFF PASS rre_spare: 31 passed; not applicable: levels, faults, record

============================================ ===================== =====================
Figure                                       Build (r36)           Base (r39)
============================================ ===================== =====================
power, workload, typical                     19.29 mW              19.11 mW, spare flops
                                                                   0.11 mW
setup, slow corner, ``func`` / ``shift``     +1.014 / +26.84 ns    +0.963 / +26.92 ns
hold, fast corner, ``func`` / ``shift``      +0.076 / +0.089 ns    +0.087 / +0.093 ns
placed cells, utilization                    30,237, 54.2%         30,858, 54.5%
start utilization                            52.68%                52.93%
static drop, VDD                             0.052%                0.046%
clock skew / insertion, slow (registers)     0.119 / 1.31 ns       0.160 / 1.34 ns
tree pins, worst slew, slow / fast           130.4 / 67.9 ps       138.2 / 71.0 ps
SRAM clock ahead of the registers, slow      0.35 ns               0.17 ns
scan chains, ``core_clk``                    400 or 401 flops,     403 flops each,
                                             465 shift cycles      467 shift cycles
decap                                        2,223 pF              2,203 pF
least density window (Metal2)                27.45%                27.46%
filled layout, setup / hold                  +0.874 / +0.094 ns    +0.877 / +0.078 ns
============================================ ===================== =====================

The spare report found 20 clusters of 17 spares and 5 ties, all FIXED and
don't-touch, every low tie at 8 inputs or fewer, the spare flops on the
``core_clk`` tree, the flags' reset and ``scan_en``, and the worst reach
313.1 um (an inverter from the east end of row 121) against 320 um. The
other own scripts passed: scan shift through all 8 chains, four-state and
latency on the RTL and the final netlist (9 and 10 cycles), loop slack
(phase loop +1.266 ns, canceller +1.041, equalizer +1.252, t0 +1.533),
clock report at both corners, tree-pin slew at both corners and modes, pin
map, TopMetal2, the view check and its integration trial (112 of 112
nets), the LEF against release 1.2's (equal but for 775 antenna lines),
density and the spacing proof.

The SRAM branch is aligned before the trunk repair, which then takes the
registers 0.11 ns earlier, so the SRAM clock pins arrive 0.17 ns ahead of
the registers' mean, against 0.35 ns in the build. The record reads keep
their slack, and the worst setup path still starts at an SRAM output.
