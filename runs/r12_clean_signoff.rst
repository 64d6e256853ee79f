.. ===========================================================================
.. r12_clean_signoff.rst : first make signoff from a clean checkout
.. ===========================================================================

============================================
r12 First make signoff from a clean checkout
============================================

Main at commit e0bc798 was cloned into a fresh folder, its ``build/`` linked
to an empty folder under ``/var/cache``, and ``make signoff`` was run once.
Synthesis, the layout to GDS and the views took under two minutes, the
sign-off command 21 minutes, and the own scripts four. The layout repeated
the stepwise build of r11 exactly: the final DEF, the final netlist and the
three committed views were byte for byte the same (the GDS differs only in
its header's date).

Every own script passed, and the sign-off command failed one check.

::

   FAIL  rtl          5 of 6 items passed, 898 s
         fail registers: 229 of 1985 registers' next states differ from the RTL:
              u_canceller.cancel_sample[0], ... and 224 more
         note: 1347 registers of the RTL have no partner: u_canceller.delay[108], ...
         note: 1347 registers of the final netlist have no partner:
              u_canceller.g_coefficient[0].accumulator[0][0], ...
   PASS  drc          3 of 3 items passed, 948 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL rre (not signed off): 30 passed; failed: rtl

The unpaired flops are the array registers of the canceller, equalizer,
detector and timing units. The RTL reader names them by flat word indices
(``u_detector.path[83]``) or by the wires that alias them
(``u_canceller.delay``, ``cancel_coef``, ``eq_coef``), while synthesis keeps
their two-dimensional names (``u_detector.path[0][0]``). The 229 registers
that differ are those fed by them, and every one of the 37 outputs, the
clocks, resets and macro inputs were proved equal. A second run of the check
alone gave the same result, so the failure does not depend on the load of
the machine. The whole sign-off run of r09 had paired the same netlist
names, and no cause for the change was found in the project's files, of
which only the TIMING reset constant had changed in the RTL.

The equivalence checker proved the final netlist equal to the RTL with
registers free (``make eq EQ_NETLIST=build/layout/final.v EQ_SCAN=1``,
21 s). The arrays were listed under ``[[retimed]]`` in the sign-off
configuration with that reason, and the rtl check alone then passed on the
same netlist:

::

   PASS  rtl          7 of 7 items passed, 737 s
         note: behind [[retimed]], and never changed in the random cycles:
              u_detector.release_distance[0], ... [11]
         note: not a full proof: 229 of 7284 compare points rest on 20000
              random cycles

The twelve ``u_detector.release_distance`` bits are fed by the listed
arrays and never changed in the check's random cycles, so the check proves
nothing about them. The equivalence proof covers them.

The table gives the main figures of the run, which repeat those of r11.

============================= ============
Figure                        r12
============================= ============
setup WNS, slow, func         +0.984 ns
hold WNS, fast                +0.089 ns
hold WNS, slow                +0.304 ns
power, workload, typical      24.40 mW
static drop VDD / VSS         0.045% / 0.041%
DRC (every rule), LVS         clean
placed cells                  28,760
longest bench pass            4,143 cycles
latency, RTL and netlist      9 / 10 cycles
============================= ============
