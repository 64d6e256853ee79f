.. ===========================================================================
.. r36_lp_signoff.rst : low-power build, recorded sign-off run
.. ===========================================================================

=========================================
r36 Low-power build, recorded sign-off
=========================================

The layout of commit dd924bf (``make lp-final``, ``make lp-views``) was
signed off with ``signoff run signoff/rre_lp.toml --record``, and the
build's own scripts ran on it (``make lp-own-checks``). The run passed
every check but ``rebuilt``, since the views were not yet committed; they
were then committed from this layout, and ``rebuilt`` passed on them.

::

   PASS  goals        5 of 5 items passed, 0 s
   FAIL  rebuilt      ... there is no file views/lp/rre.lef
   figures: power_mw=19.288 setup_slack_ns=1.014 hold_slack_ns=0.076 synth_cells=26320
            registers=2875 ir_drop_pct=0.052 clock_slew_ps=71.99 port_skew_ns=0.039

============================================ ===================== =====================
Figure                                       Release 1.2 (r23)     Build (r36)
============================================ ===================== =====================
power, workload, typical                     25.26 mW              19.29 mW
registers / tree and gates / logic and       14.16 / 5.75 / 4.71   10.07 / 4.01 / 4.56
buffers / SRAMs (mW)                         / 0.60                / 0.60
setup, slow corner, ``func``                 +0.462 ns             +1.014 ns
hold, fast corner, ``func`` / ``shift``      +0.061 ns             +0.076 / +0.089 ns
cells after synthesis / registers            26,071 / 3,423        26,320 / 2,875
placed cells, utilization                    -                     30,237, 54.2%
static drop, VDD                             0.064%                0.052%
clock skew / insertion, slow (registers)     0.179 / 1.45 ns       0.119 / 1.31 ns
tree pins, worst slew, slow / fast           168.9 / 100.9 ps      130.4 / 67.9 ps
scan chains                                  465 to 557 flops      400 or 401 flops, 465
                                                                   shift cycles
decap                                        2,119 pF              2,223 pF
============================================ ===================== =====================

The own scripts passed: scan shift through all 8 chains, four-state on the
RTL and the final netlist, adaptation latency 9 on sample slots and 10 on
skip slots on the RTL and the final netlist, loop slack (phase loop
+1.180 ns, canceller accumulates +1.020, equalizer +1.104, t0 +1.531),
clock report at both corners, tree-pin slew at both corners and modes, pin
map, TopMetal2, decap, the view check and its integration trial (112 of
112 nets), the LEF check against release 1.2's, timing of the filled
layout, the kit's density deck and the gates' proof. The update-vector
proof ran on its own (run r35). The SRAM clock pins arrive 0.35 ns ahead
of the registers' mean at the slow corner, against about 0.5 ns in release
1.2, and the record reads keep their slack.

Sign-off's figure ``clock_slew_ps`` (71.99 ps) is its own, at register
clock pins at the typical corner. The tree-pin figures are those of
``scripts/clock_slew.tcl`` on the views' SPEF with the fill.
