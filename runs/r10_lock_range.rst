.. ===========================================================================
.. r10_lock_range.rst : timing loop gains and lock range
.. ===========================================================================

==============================
r10 Timing loop lock range
==============================

The datasheet stated no lock range for the timing loop, and the reset TIMING
of 0x0090 (kp 0, ki 9) locked only on small offsets. The bench's offset runs
at +-1/64 and the full windows at +-1/128 are all beyond any lock, so no run
had measured a locked loop near its limit.

The reference model was run on the nominal channel of case ``workload``
with only the offset, the starting phase and TIMING changed, one pass from a
retry start with the integral at 0. A setting counts as locked at an offset
when the bit error rate over outputs 1,024 to 4,031 is at most twice its
zero-offset rate at each of eight starting phases (datasheet, section 5.6).
A first pass over kp 0 to 8 and ki 0 to 5, plus kp 0 with ki 6, 7 and 9, on
two seeds, found that every setting with a proportional shift of 2 or more
and an integral shift of 3 or more fails even at zero offset (error rates of
0.1 to 0.45), because the integral then dominates an undamped loop. The
settings that lock widest have ki 1 or 2. Those were run again on four
seeds with a finer grid of offsets near the edge.

The table gives the widest symmetric range on the grid and the zero-offset
error rate, over four seeds and eight starting phases.

=========== ======== ========= ============ =========================================
TIMING      kp, ki   Range     Zero offset  First failure
=========== ======== ========= ============ =========================================
0x0021      1, 2     +-1/286   0.073%       +1/273, three starting phases hang
0x0020      0, 2     +-1/286   0.077%       +1/273, one starting phase hangs
0x0024      4, 2     +-1/300   0.074%       +1/286
0x0011      1, 1     +-1/333   0.065%       +1/300
0x0023      3, 2     +-1/333   0.074%       +1/300
0x0090      0, 9     none      0.150%       +1/1000 (0.057 at the worst phase)
=========== ======== ========= ============ =========================================

0x0021 and 0x0020 reach the same range, and the lower zero-offset rate
decides for 0x0021, although 0x0020 hangs from fewer starting phases just
outside it. 0x0021 was made the reset value of TIMING, a change of one reset constant in
the register unit with this finding as its reason, and of the model and the
bench's reset table. Every case was regenerated. The bench's runs
``offset_p64`` and ``offset_m64`` now also replay cases ``lock_p286`` and
``lock_m286`` at the two edges, which lock with no bit error after output
1,024 in either pass and slip 15 times a pass.

::

   $ python3 model/lock_range.py --timing 0x0021 --expect 286
   zero-offset bit error rate 0.00073, lock limit 0.00146
   1/286         0.00025      0.00000       4126         16 yes
   1/273         0.08452      0.00000       4126         17 no
   lock range +-1/286
   PASS

   $ python3 model/lock_range.py --timing 0x0090 --expect 286
   1/1000        0.05677      0.00000       4115          5 no
   lock range below +-1/1000
   FAIL: the range does not reach +-1/286

The second command is the script's failing input, the former reset value.

Outside the range the loop locks from most starting phases but not from all,
and it fails at 1/200 at both signs. The positive side is the narrower one.
No cause was found beyond the loop hanging from a starting phase near the
unstable point of the detector. The range is measured on one channel, the
nominal one, and its figures carry that channel's noise and crosstalk.

After the change the bench passes, its longest pass is still 4,143 cycles
(``full_p128``, whose TIMING is set by the case), and the workload case keeps
its error rate of 0.05% in every pass.
