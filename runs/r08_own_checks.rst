.. ===========================================================================
.. r08_own_checks.rst : the project's own scripts and their failing inputs
.. ===========================================================================

=========================================
r08 Own sign-off scripts on the final GDS
=========================================

``make own-checks`` runs the scripts that cover what the sign-off command
does not measure. Each was first seen to fail on a bad input, then run on
the final layout of commit e5ee3a0.

============================ ================================== ============================================
Script                       Bad input and its failure          Final layout
============================ ================================== ============================================
``scan_shift``               one flop cut from a netlist copy    8 chains of 74 and 465 to 466 flops, PASS
                             (``tests/scan/skip_flop.py``):
                             chain 5 measures 465 for 466
``four_state``               busy flops without reset            no unknown control output after reset, RTL
                             (``tests/four_state``): seq_busy    and netlist, PASS
                             unknown 99 times
``measure_latency``          ``--limit 8``                       RTL: 9 on sample slots, 10 on skip slots
``latency_netlist``          ``--limit 8``                       netlist: 9 and 10, same as the RTL
``loop_slack.tcl``           period cut to 8.0 ns: canceller     phase +1.180, canceller +1.262, equalizer
                             -0.370 ns                           +1.090, t0 +1.380 ns (slow, SPEF)
``clock_report.tcl``         placed design without a tree        core_clk 1.422 to 1.600 ns, skew 0.178 ns,
                             (``CHECK_CLOCK_TREE=1``)            SRAM pins 0.546 ns early, ring_clk 0.519 ns
``topmetal2.py``             a small GDS with one TopMetal2      no TopMetal2 shape, PASS
                             strap (``tests/topmetal2``)
============================ ================================== ============================================

The SDC sets no slew limit on clock paths, so no clock-slew script is
needed. The starting utilization reads 52.98% from the stitched design.

The latency figures are the pipeline latency of plan section 2.4. At the
interpolator phases that give a new sample no weight, the first
accumulator that the sample changes comes at most 11 cycles after its slot
(41 of 1,876 samples).
