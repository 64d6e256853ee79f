.. ===========================================================================
.. r19_clean_signoff.rst : clean make signoff of the filled layout
.. ===========================================================================

=====================================================
r19 Clean make signoff of the filled layout (release)
=====================================================

Main at commit 6acecf5 was cloned into a fresh folder beside the project's
own, with ``build/`` linked to an empty folder under ``/var/cache`` and an
empty home, and ``make signoff`` ran once in 35.7 minutes: synthesis with the
new register names (r17), the layout to the filled GDS (r16), the views with
the opened abstract and plain-unit SPEF files (r18), the whole sign-off run
and every own script. The final DEF is byte for byte that of the stepwise
build in the project's folder, and the three committed views compared
equal.

::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 451 s
         note: not a full proof: 324 of 11325 compare points rest on 20000 random cycles
   PASS  lvs          11 of 11 items passed, 570 s
   PASS  drc          3 of 3 items passed, 1198 s
         note: density was not checked
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rre: 31 passed; not applicable: frozen, levels, faults

The rtl check needed no renamed list. DRC with every rule of the kit and
LVS read the GDS with its 292,786 fill shapes and found nothing, and the
DRC took 20 minutes where r14's took 16. The figures stayed within the
record check's 2% of ``runs/signoff.csv`` (recorded in r09), so the file
was not rewritten: the fill does not enter the sign-off command's
extraction, and the new netlist moved no main figure further. The table
gives the main figures.

============================= ======================================= ====================================
Figure                        r14                                     r19
============================= ======================================= ====================================
setup WNS, slow, func         +0.984 ns (SRAM read)                   +1.110 ns (+0.969 ns with the fill)
hold WNS, fast / slow         +0.089 ns / +0.304 ns                   +0.087 ns / +0.326 ns
cells after synthesis         24,373                                  24,340
placed cells                  28,760, with 64,025 decap cells         28,766, with 64,084 decap cells
power, workload, typical      24.40 mW                                24.54 mW
static drop VDD / VSS         0.045% / 0.041%                         0.064% / 0.040%
clock skew, slew              0.111 ns, 57.9 ps                       0.117 ns, 52.3 ps
DRC with every rule, LVS      clean                                   clean, with the fill
density, Activ to TopMetal1   Metal2 to Metal5, TopMetal1 low (r13)   within the kit's limits
longest bench pass            4,143 cycles                            4,143 cycles
coverage, lines / branches    99.5% / 97.6%                           99.5% / 97.6%
mutants, all / control        30 of 30 / 19 of 20                     30 of 30 / 19 of 20
============================= ======================================= ====================================

The own scripts gave the results below on the same layout.

================================== =====================================================================
Script                             Result
================================== =====================================================================
scan shift, final netlist          8 chains flushed, 530 shift cycles each
four-state, RTL and final netlist  no control output unknown after reset
adaptation latency, RTL            9 cycles on sample slots, 10 on skip slots
adaptation latency, final netlist  9 cycles on sample slots, 10 on skip slots
loop accumulate slack, slow        phase loop +1.309, canceller +1.170, equalizer +1.124, t0 +1.597 ns
clock report, slow                 core_clk 1.378 to 1.524 ns, SRAMs 0.59 ns ahead
clock report, fast                 core_clk 0.600 to 0.661 ns, SRAMs 0.24 ns ahead
pin map, TopMetal2                 passed, 0 TopMetal2 shapes
decap capacitance                  2,195 pF
view check                         passed, largest difference 22.8 ps (scan_in[1], slow)
integration trial                  112 of 112 nets routed, 0 open, 0 router markers, 36 TopVia2 a strap
fill timing                        setup +0.969 ns, hold +0.336 ns slow and +0.089 ns fast
density                            every layer from Activ to TopMetal1 within limits, TM2.c reported
================================== =====================================================================

The new netlist moved the worst setup path from an SRAM read into a record
output register to a canceller coefficient update (+1.110 ns), and the
SRAM read paths keep 1.32 ns or more. The ``ring_clk`` tree is rooted on an
sg13g2_buf_2 in place of an sg13g2_buf_8, so its insertion rose from 0.53
to 0.67 ns at the slow corner and its skew from 3 to 34 ps, within its
20 ns port budgets. The drop of VDD rose from 0.045% to 0.064%, its worst
point now at a clock buffer in the middle of the logic, and stays far below
the 3% limit. The loop slack is read with the flow's extraction, which
holds the fill.
