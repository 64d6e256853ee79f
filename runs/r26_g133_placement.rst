.. ===========================================================================
.. r26_g133_placement.rst : first layout of the 133 MHz grade, paths by class
.. ===========================================================================

==============================================
r26 First layout of the 133 MHz grade
==============================================

Release 1.2's RTL (the frozen RTL with ``eco/rtl.patch``) was synthesized
with the release's script for 7.5 ns, four canceller taps, and laid out with
release 1.1's flow stages and settings unchanged: the same outline, macro
places, pins, power grid, placement density, clock tree settings and repair
margins (``make g133-final``, commit f3d8aad, before ``g133/config.mk`` set
anything but the period). Every stage ran on 8 threads, the whole flow in
about four minutes.

Synthesis gave 26,399 cells (25,941 logic cells, 456 buffers, 3,423
registers), against 26,071 for release 1.2 at 8.47 ns, and estimated the
clock met with 0.10 ns to spare on an equalizer row
(``u_equalizer.shifted[13]`` to ``u_equalizer.g_row[1].c[21]``). In
release 1.2's outline the netlist starts at 54.21% utilization with scan
flops counted, against the 53% that sized the outline.

Paths by class
==============

``scripts/path_classes.tcl`` sorts the worst path into each endpoint by
class. The table gives the worst slack of each class at the slow corner in
``func``, with OCV and uncertainty: after placement (ideal clocks, no timing
repair yet), after the tree and the flow's repair at both corners, at
global route and on the final layout with its extracted parasitics. A
class with no path within 1 ns of failing shows as ``> +1``.

================= ============ ============ ============ ============
Class             Placement    Tree         Global route Final
================= ============ ============ ============ ============
phase loop        +0.432       +0.431       +0.283       +0.489
integral to sums  +0.391       > +1         +0.270       +0.405
canceller acc.    -0.160 (36)  +0.435       +0.407       +0.522
equalizer acc.    +0.189       +0.357       +0.314       +0.482
t0 accumulator    +0.987       +0.687       +0.627       +0.802
record read       -0.298 (36)  +0.267       +0.244       +0.371
result read       -0.125 (21)  +0.260       +0.276       +0.457
record, result    > +1         > +1         > +1         > +1
write
capture inputs    > +1         > +1         > +1         > +1
sequencer inputs  +0.063       +0.233       +0.407       +0.614
canceller         +0.705       +0.641       +0.553       +0.770
equalizer         +0.266       +0.383       +0.250       +0.403
timing unit       +0.474       +0.408       +0.314       +0.501
detector          +0.285       +0.376       +0.357       +0.449
================= ============ ============ ============ ============

The figures in brackets count the failing endpoints. After placement three
classes failed (WNS -0.298 ns, TNS -11.483 ns):

::

   -0.298   u_rec_inner.u_sram/A_DOUT[62] -> u_replay.g_record[1].word_held[62]
   -0.160   u_regs.cancel_shift[0] -> cancel_coef[50]
   -0.125   u_result.u_sram/A_DOUT[2] -> u_output.g_entry[0].word[2]

The record and result reads fail with ideal clocks because the SRAMs' clock
to output takes most of their period. Release 1.1's tree hangs the SRAM clock
pins on a branch of their own that arrives 0.47 ns ahead of the registers'
mean at the slow corner (0.48 ns at global route, 0.51 ns routed), and
that lead is the fix the flow already has for this class. The canceller
accumulates fail on the drive of the static shift register
``u_regs.cancel_shift`` into 36 accumulator bits. The first sizing pass of
the repair after the tree took them from -0.263 to +0.201 ns:

::

   Iter | Removed | Resized | Inserted | ... |  WNS   |  TNS  | Viol | Worst
      0 |       0 |       0 |        0 | ... | -0.263 |  -8.0 |   65 | cancel_coef\[50\]$_DFF_PP0_/D
     1s |       0 |    2135 |        0 | ... |  0.201 |   0.0 |    0 | cancel_coef\[50\]$_DFF_PP0_/D
  final |     969 |    3855 |      752 | ... |  0.259 |   0.0 |    0 | u_replay.g_record\[1\].word_held\[62\]$_DFF_PP0_/D

The phase loop, the integral to the kept sums of release 1.2 and the
capture flops kept slack at every stage. The capture flops get 2.6 ns from
the west pins (4.9 ns budget at 7.5 ns), and the worst of them,
``cap_first`` to ``u_capture.pair_first``, kept +1.451 ns after placement
and +1.407 ns on the final layout of r30. The sequencer inputs, at +0.063
ns after placement (``seq_window_first[1]`` to ``u_control.running``), are
the nearest port class to failing.

Route
=====

Global routing used 17.1% of the resources (Metal2 25.6%) with no
overflow, and its tightest window was at 87%. Detailed routing left no
marker and no antenna violation. The routed layout's hold slack at the fast
corner was +0.036 ns, under the ECO stage's 0.05 ns margin, so that stage
repaired it to +0.104 ns and routed the touched nets again.

============================= ============ ============ ============
Figure                        Tree         Global route Routed
============================= ============ ============ ============
setup WNS, slow               +0.259 ns    +0.364 ns    +0.385 ns
hold WNS, slow / fast         +0.204 /     +0.222 /     +0.237 /
                              +0.100 ns    +0.105 ns    +0.104 ns
``core_clk`` insertion, slow  1.528 ns     1.450 ns     1.412 ns
``core_clk`` spread, slow     0.074 ns     0.108 ns     0.124 ns
SRAM lead, slow               0.465 ns     0.484 ns     0.509 ns
standard-cell area            473,927 um2  475,396 um2  475,396 um2
============================= ============ ============ ============

Decision
========

No class of path calls for a change of macro places, placement density or
repair settings at 7.5 ns: the two failing classes at placement are closed
by the SRAM branch and the repair that release 1.1's flow already has, and
every class keeps at least +0.37 ns on the final layout. The grade keeps
release 1.1's settings for them, and the tree is judged by its slew in r27.
The scan chains came out balanced, 478 or 479 ``core_clk`` flops in each of
chains 1 to 7 (finding E1).
