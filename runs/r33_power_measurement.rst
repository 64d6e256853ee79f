.. ===========================================================================
.. r33_power_measurement.rst : where release 1.2's workload power goes
.. ===========================================================================

================================
r33 Power of release 1.2 by part
================================

Release 1.4 is to run release 1.2's design at 118 MHz (8.47 ns) on at most
21.5 mW in the sustained replay workload. This run splits release 1.2's
25.26 mW into groups, units, register banks and clock gates, so that the
same measurement can be repeated on the new build. The sign-off run
measured is the one in ``build/signoff/rre_eco1``, made by the clean make
signoff of r24 on release 1.2's final layout: the workload test (a full
window of 4,096 bits, four passes, ``out_ready`` high) over 25,485
``core_clk`` cycles at 8.47 ns and ``ring_clk`` at 50 ns, at the typical
corner in ``func``. Its instance power, its pin activity and its total were
read, and nothing of it was run again.

``scripts/clock_tree_dump.tcl`` walked both trees of release 1.2's routed
database, and ``scripts/power_profile.py`` combined that table with the
sign-off run and the synthesis register map:

::

   CHECK_DESIGN=build/eco/layout/results/ihp-sg13g2/rre/base/6_final.odb \
       CLOCK_TREE_OUT=tree_r12.tsv $ROUTER_EXE -no_init -exit scripts/clock_tree_dump.tcl
   python3 scripts/power_profile.py build/signoff/rre_eco1 \
       --registers build/eco/synth/registers.tsv --tree tree_r12.tsv --out measure_r12.txt

The walk found 743 tree cells and 3,354 sinks on ``core_clk`` (3,349
flops and the five SRAMs) and 13 cells and 74 flops on ``ring_clk``. Every
tree cell, every one of the 3,423 kept registers and every clock gate was
found by name and master in sign-off's table, and the flops behind each of
the 37 gates in the register map equal the gate's sinks in the layout.

Groups
======

The groups add up to sign-off's total of 25.257 mW to within 0.0001%, and
they reproduce its own split:
tree and gates give its clock power (5.745 mW), the registers its
sequential power (14.155 mW), logic, buffers and the rest its
combinational power (4.758 mW), and the SRAMs its macro power (0.598 mW).

========================================= ========= ======= =========
Group                                     Power     Share   Cells
========================================= ========= ======= =========
registers                                 14.155 mW 56.0%   3,423
clock tree buffers and inverters          5.617 mW  22.2%   719
clock gates                               0.128 mW  0.5%    37
logic                                     3.614 mW  14.3%   19,440
other buffers, inverters and delay cells  1.096 mW  4.3%    6,433
SRAMs                                     0.598 mW  2.4%    5
tie, antenna, fill and decap              0.047 mW  0.2%    73,810
total                                     25.257 mW         103,867
========================================= ========= ======= =========

Largest parts
=============

A part is one unit with its flops, its clock gates and the tree cells
below them. The logic and the repair buffers carry no unit name after
synthesis and routing, so they form parts of their own. The register power
is split into clocking and data by a least-squares fit over the 3,349
``core_clk`` flops: a flop draws 4.72 uW for a clock that runs in every
cycle and 7.60 uW for a value that changes in every cycle (rms error 0.38
uW on a mean of 4.2 uW). By that fit, about 9.61 mW of the 14.09 mW that
the ``core_clk`` flops draw is clocking and 4.41 mW data.

=================== ======== ====== ===================================================
Part                Power    Share  Spent on
=================== ======== ====== ===================================================
``u_canceller``     4.730 mW 18.7%  758 flops 3.628 mW (clocking 2.34, data 1.26),
                                    tree below its 8 gates 1.073 mW, gates 0.030 mW
``u_detector``      4.253 mW 16.8%  668 flops 3.199 mW (clocking 2.04, data 1.17),
                                    tree 1.028 mW, gates 0.025 mW
``u_equalizer``     3.908 mW 15.5%  626 flops 2.916 mW (clocking 1.91, data 1.03),
                                    tree 0.979 mW, gates 0.013 mW
unassigned logic    3.614 mW 14.3%  19,440 cells, switching 2.147 mW and internal
                                    1.465 mW, most in sg13g2_a22oi_1 (0.514 mW),
                                    sg13g2_o21ai_1 (0.512 mW) and sg13g2_xnor2_1
                                    (0.445 mW)
``u_timing``        2.865 mW 11.3%  465 flops 2.234 mW (clocking 1.58, data 0.71),
                                    tree 0.608 mW, gates 0.023 mW
=================== ======== ====== ===================================================

The three largest units are the canceller, detector and equalizer banks
that the replay pipeline clocks, and about two thirds of their flops'
power is the clock. Next come the ungated part of the ``core_clk`` tree
(1.731 mW, from the port to the gates, the ungated flops and the SRAMs)
and the repair buffers (1.096 mW). The 321 sg13g2_buf_4 and 84 sg13g2_buf_8 cells
at level 7 of the tree draw 2.73 mW between them.

The largest banks are those of the pipeline. Runs is the share of cycles in
which a bank's clock runs, changes the share in which its value changes,
both as a mean over its bits.

============================================= ===== ======== ===== ======= ===========================
Bank                                          Flops Power    Runs  Changes Gate
============================================= ===== ======== ===== ======= ===========================
``u_canceller.g_neighbor[].line``             216   1.141 mW 0.646 0.292   ``g_neighbor[]`` (3)
``u_canceller.g_coefficient[].accumulator``   216   0.961 mW 0.645 0.166   ``g_coefficient[]`` (3)
``u_canceller.g_neighbor[].neighbor_product`` 192   0.849 mW 0.646 0.179   ``g_neighbor[]`` (3)
``u_equalizer.product``                       154   0.698 mW 0.645 0.196   ``u_window_gate``
``u_detector.update_cancel_vector``           96    0.516 mW 0.645 0.291   ``u_decision_gate``
``u_equalizer.product_vector``                96    0.500 mW 0.645 0.291   ``u_window_gate``
``u_timing.window_vector``                    96    0.496 mW 0.646 0.292   ``u_window_gate``
``u_detector.metric_cancel_vector``           96    0.496 mW 0.645 0.291   ``u_metric_gate``
``u_timing.sums``                             75    0.323 mW 1.000 0.001   none
``u_replay.g_record[].word_held``             256   0.198 mW 0.081 0.042   ``g_record[]`` (4)
============================================= ===== ======== ===== ======= ===========================

Clock gates and the replay share
================================

The pipeline's banks do not run outside the replay. The 23 gates of the
canceller, timing unit, equalizer and detector, and the replay's sample
gate, open in 0.6452 to 0.6455 of the ``core_clk`` cycles, which is 16,443
to 16,451 of the 25,485. The bench counts 16,515 cycles from the start of
the retry to ``seq_done`` (four passes of 4,128), which is 64.8%, so the
gates open only within the retry but are closed in 16 to 18 cycles of each
pass. The open share is close to the retry's share but 0.3 points under
it. These 24 gates carry 2,428 flops and 490 tree cells, 15.52 mW together
(61% of the total).
The other 13 gates (record, capture, output) open in 0.7% to 16% of the
cycles and carry 484 flops, 0.45 mW.

::

   gate                                                    open flops cells   flops    tree   gate      mW
   u_equalizer.u_window_gate.u_cell                       0.645   321    64   1.573   0.489  0.004   2.066
   u_detector.u_metric_gate.u_cell                        0.645   246    58   1.242   0.415  0.004   1.661
   u_replay.g_record[0].u_gate.u_cell                     0.081    64    11   0.049   0.013  0.003   0.064
   all gates                                                     2912   592  11.980   3.859  0.128  15.967

The count of 437 ungated flops is confirmed: that many ``core_clk`` flops
have no gate and are clocked in every cycle, and they draw 2.116 mW. The
74 ``ring_clk`` flops are ungated as well and draw 0.061 mW at 20 MHz. The statement that the
pipeline's banks sit behind the gates holds for their data banks only: 122
flops of the four pipeline units are ungated and draw 0.525 mW, most of it
``u_timing.sums``, whose value changes in 0.1% of the cycles. The ungated
banks of 0.040 mW or more are listed below, and the report lists all 90.

=============================== ===== ========= =======
Bank                            Flops Power     Changes
=============================== ===== ========= =======
``u_timing.sums``               75    0.323 mW  0.001
``u_capture.pair_data``         16    0.115 mW  0.152
``u_regs.phase_init``           16    0.082 mW  0.000
``u_ring.core_read_data``       16    0.075 mW  0.000
``u_replay.sample_index``       13    0.066 mW  0.099
``u_control.window_len``        13    0.066 mW  0.000
``u_replay.remaining``          13    0.063 mW  0.099
``u_output.bits_left``          13    0.062 mW  0.025
``u_regs.eq_main``              12    0.061 mW  0.000
``u_control.window_first``      12    0.061 mW  0.000
``u_regs.erase_threshold``      12    0.061 mW  0.000
``u_capture.pair_count``        11    0.054 mW  0.058
``u_regs.t1``                   10    0.051 mW  0.000
``u_regs.t0_init``              10    0.050 mW  0.000
``u_output.write_count``        10    0.050 mW  0.004
``u_output.read_count``         10    0.048 mW  0.004
``u_replay.read_word``          10    0.044 mW  0.016
``u_capture.write_address``     9     0.042 mW  0.018
72 other banks                  156   0.741 mW
all ungated ``core_clk`` banks  437   2.116 mW
=============================== ===== ========= =======

By unit, the ungated flops are those of ``u_regs`` (92 flops, 0.471 mW),
``u_timing`` (96, 0.409 mW), ``u_capture`` (51, 0.284 mW), ``u_output``
(58, 0.280 mW), ``u_replay`` (50, 0.240 mW), ``u_control`` (42, 0.210 mW),
``u_ring`` (20, 0.095 mW), ``u_canceller`` (20, 0.092 mW) and eight more
flops of the detector, equalizer and reset synchronizer.

Checks and limits
=================

The profile failed as it must on damaged inputs. An instance table cut
after 50,000 lines stopped it at the first tree cell that was missing:

::

   error: tree_r12.tsv: tree cell clkbuf_0_core_clk (sg13g2_buf_8) is not in trunc/power/instances.tsv
   FAIL

``tests/power_profile/profile_bad.py`` runs the good inputs and ten damaged
ones: an instance table cut in a line, missing, or without the logic cells
``_2*`` (the groups then came to 23.758 mW, 5.9% under sign-off's total),
activity without the gates' clock outputs, without its closing loop or with
a damaged line, a damaged line in the register map, a tree table that is
missing or lacks a gate, and the tree dump of a missing layout. All 11
cases passed.

The clocking and data split is an estimate from the fit and no sign-off
figure. The logic and the repair buffers (4.71 mW) were not assigned to
units, so each unit's power in the table leaves out its datapath logic.
Only one workload at the typical corner was measured.
