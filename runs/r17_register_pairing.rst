.. ===========================================================================
.. r17_register_pairing.rst : why the rtl check lost its register pairs
.. ===========================================================================

==========================
r17 Register pairing
==========================

The rtl check of r07 passed with no renamed-register list and 11,341
compare points. The first clean run r12, with the same synthesis script
and RTL but for one reset constant, found 1,347 array flops without a
partner, and r14 passed only with 15 register groups listed as renamed,
7,284 compare points, 229 of them on random cycles, and 12 bits of
``u_detector.release_distance`` that never changed there. Nothing in the
block is retimed, so the list had no cause.

The rtl check was run alone, each time with its own output folder, on
clean checkouts synthesized and laid out from scratch. The frozen commit
6d8638f rebuilt byte for byte the netlist and DEF of r07, and the check
passed there. The versions of the sign-off command (1.6d) and of synthesis
(tools/README.rst) are those of r07 and r12, and no package was installed
on the machine after them, so the change lies in the project. Bisection
found it at commit 92cc4e9.

=========== ====================================== ========== ==================== ==========
Commit      Change                                 Verdict    Compare points       Unpaired
=========== ====================================== ========== ==================== ==========
6d8638f     RTL freeze                             PASS       11,341 (316 random)  0
957a5f6     locked limits copied in                PASS       11,341 (316 random)  0
92cc4e9     TIMING reset 0x0090 to 0x0021          FAIL       229 of 1,985 differ  1,347
=========== ====================================== ========== ==================== ==========

The only change of 92cc4e9 that the check reads is the reset value of
TIMING. The cause lies in the names. Synthesis named the flops of unpacked
arrays by element (``u_detector.path[0][0]``), and the RTL reader of the
sign-off command names them by bit of the whole array
(``u_detector.path[83]``), or by a top-level wire that copies them
(``cancel_coef``, ``eq_coef``). At the freeze the check paired them by its
own matching of renamed registers, as the points list of r07 shows, and
with the new reset value that matching no longer found them. Why the
matching changed lies inside the command and was not looked into. A random
simulation of 20,000 cycles from reset, outside the project, showed
``u_detector.release_distance`` changing over 3,000 times with either reset
value, so the datapath itself is not stuck.

The fix takes away the need for that matching. Synthesis now names the bits
of unpacked arrays by their place in the whole array, and gives the
coefficient accumulators the names of the wires that copy them, while its
register record keeps each bit's declared element for the netlist scripts.
The equivalence reference is written with the same names. The renamed list
is gone from the sign-off configuration, and the loop-slack and netlist
latency scripts read the new names. The RTL is unchanged.

======================================= ======================== ========================
Figure                                  r14 (renamed list)       After the fix
======================================= ======================== ========================
rtl check                               PASS with the list       PASS without it
compare points                          7,284                    11,325
on random cycles                        229                      324
registers compared                      1,985 and the list       3,332 of 3,332
bits that never changed                 12                       none reported
equivalence of the final netlist        EQUIVALENT               EQUIVALENT (26 s)
synthesized cells                       24,373                   24,340
======================================= ======================== ========================

The netlist changes with the names, so the layout was built again from it
and signed off in the clean run r19.
