.. ===========================================================================
.. r01_tap_count.rst : canceller tap count from the first synthesis
.. ===========================================================================

=================================
r01 Canceller tap count (R9)
=================================

The specification plans about 31,000 cells and accepts 2 to 4 canceller taps
per neighbor read. The first synthesis of the full RTL at 8.47 ns was run at
each tap count, with registers kept by name and the clock gates kept.

======= ======= ======== ========================== ==================
Taps    Cells   Buffers  Cells without buffers/ties Cell area (um2)
======= ======= ======== ========================== ==================
2       19,818  436      19,380                     295,736
3       22,089  462      21,625                     329,012
4       24,428  565      23,861                     363,496
======= ======= ======== ========================== ==================

Every count is below the estimate, and 4 taps comes nearest to it, so
``CANCEL_TAPS`` is 4. The log is in ``tools/logs``. The counts are before scan
and before layout buffering. The gap to 31,000 is the estimate's, and no
logic was added to close it.
