.. ===========================================================================
.. r14_clean_signoff.rst : clean make signoff that signed the block off
.. ===========================================================================

==================================================
r14 Clean make signoff with SIGNOFF PASS (release)
==================================================

Main at commit 6ad3d78, which adds the renamed array flops of r12 to the
sign-off configuration, was cloned into a fresh folder with ``build/``
linked to an empty folder under ``/var/cache``, and ``make signoff`` ran once
in 20.5 minutes: synthesis, the layout to GDS, the views, the whole sign-off
run and every own script. The final DEF and netlist are byte for byte those
of r12 and of the stepwise build of r11, so the flow repeats at its pinned
thread counts, and the three committed views compared equal.

::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 963 s
   PASS  rtl          7 of 7 items passed, 973 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rre: 31 passed; not applicable: frozen, levels, faults

The figures matched ``runs/signoff.csv`` (recorded in r09) within the record
check, so it was not rewritten. The table gives the main figures.

============================= ====================================================
Figure                        r14
============================= ====================================================
setup WNS, slow, func         +0.984 ns (SRAM read into a record output register)
hold WNS, fast / slow         +0.089 ns / +0.304 ns
cells after synthesis         24,373
placed cells                  28,760, with 64,025 decap cells
power, workload, typical      24.40 mW
static drop VDD / VSS         0.045% / 0.041%
clock skew, slew              0.111 ns, 57.9 ps
DRC with every rule, LVS      clean
longest bench pass            4,143 cycles
coverage, lines / branches    99.5% / 97.6%
mutants, all / control        30 of 30 / 19 of 20
============================= ====================================================

The own scripts gave the results below on the same layout.

================================== =====================================================================
Script                             Result
================================== =====================================================================
scan shift, final netlist          8 chains flushed, 530 shift cycles each
four-state, RTL and final netlist  no control output unknown after reset
adaptation latency, RTL            9 cycles on sample slots, 10 on skip slots
adaptation latency, final netlist  9 cycles on sample slots, 10 on skip slots
loop accumulate slack, slow        phase loop +1.347, canceller +1.142, equalizer +1.177, t0 +1.525 ns
clock report, slow                 core_clk 1.484 to 1.608 ns, SRAMs 0.60 ns ahead
clock report, fast                 core_clk 0.643 to 0.715 ns, SRAMs 0.25 ns ahead
pin map, TopMetal2                 passed, 0 TopMetal2 shapes
decap capacitance                  2,193 pF
view check                         passed, largest difference 26.9 ps (cap_valid, slow)
================================== =====================================================================

Not checked by this run: the kit's density rules (r13), the SRAMs inside
(black boxes in DRC and LVS), glitch power, and the 229 rtl compare points
that rest on random cycles (r12).
