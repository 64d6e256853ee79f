.. ===========================================================================
.. r30_g133_signoff.rst : recorded sign-off of the 133 MHz grade
.. ===========================================================================

=======================================
r30 Recorded sign-off of the grade
=======================================

``signoff run signoff/rre_133.toml --record`` ran on the grade's layout of
commit f38da2b in 16 minutes and wrote the grade's 15 main figures into
``runs/signoff.csv`` (committed in acdec77). ``make g133-own-checks``,
``make g133-clock-slew-bad`` and ``make g133-lef-check-bad`` ran beside
it.

::

   SIGNOFF PASS rre_133: 31 passed; not applicable: levels, faults, record
   figures: ... power_mw=29.639 period_ns=7.5 setup_slack_ns=0.41607 hold_slack_ns=0.066145 ...

Every own script passed (21 PASS lines), and the two checks that must fail
on a bad input failed: the clock slew check with a 100 ps limit (78 pins
over) and the LEF check on a moved pin.

=================================== ============ ============ ============
Figure                              r27          r30          Limit
=================================== ============ ============ ============
setup, ``func``, slow               +0.382 ns    +0.416 ns    0
hold, ``func``, slow / fast         +0.267 /     +0.146 /     0
                                    +0.099 ns    +0.066 ns
hold, ``shift``, fast               +0.099 ns    +0.087 ns    0
slowest clock tree pin, slow        165.6 ps     129.5 ps     150 ps
slowest clock tree pin, fast        -            68.3 ps      150 ps
register clock slew, typical        60.0 ps      44.3 ps      150 ps
clock skew, ``core_clk``, slow      0.105 ns     0.169 ns     -
port register skew, slow            59 ps        47 ps        500 ps
insertion delay, slow               1.491 ns     1.433 ns     -
power, workload                     27.94 mW     29.64 mW     -
clock power                         6.14 mW      7.77 mW      -
static drop, VDD / VSS              0.064 /      0.056 /      3%
                                    0.040%       0.040%
view check, worst difference        -            13.6 ps      30 ps
fill timing, setup / hold fast      +0.239 /     +0.301 /     0
                                    +0.091 ns    +0.084 ns
=================================== ============ ============ ============

The new tree costs 1.6 mW of clock power and 64 ps of register skew, and
gives back 36 ps of slowest edge at the registers and 36 ps at every tree
pin. Hold at the fast corner, the block's least margin, lies on the
record write data: sign-off gives +0.066 ns from
``u_capture.g_lane[0].pair_held[9]`` to ``u_rec_outer.u_sram/A_DIN[9]``,
and the filled layout +0.084 ns on ``A_DIN[20]``.

Not run here: the clean ``make signoff`` of all three layouts (run r31)
and the release run (run r32).
