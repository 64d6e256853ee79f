.. ===========================================================================
.. interface.rst : Unzha-RRE ports, registers and protocols
.. ===========================================================================

==============================
Unzha-RRE interface definition
==============================

1. Ports
========

Port names carry their interface's prefix. Inputs marked with a clock are
sampled on its rising edge, and outputs change after it.

==================== ===== ===== ========== ====== ==============================================
Port                 Dir   Width Clock      Edge   Function
==================== ===== ===== ========== ====== ==============================================
``core_clk``         in    1                south  118 MHz, 20 MHz in scan shift
``core_rst_n``       in    1     async      south  core domain reset, asserted low
``ring_clk``         in    1                south  20 MHz
``ring_rst_n``       in    1     async      south  ring domain reset, asserted low
``cap_valid``        in    1     core_clk   west   a sample pair is present
``cap_first``        in    1     core_clk   west   first pair of a read
``cap_record``       in    2     core_clk   west   0 target, 1 inner, 2 outer, 3 layer
``cap_data``         in    16    core_clk   west   two samples, bits 7:0 first
``out_valid``        out   1     core_clk   east   stream word present
``out_ready``        in    1     core_clk   east   decoder accepts
``out_data``         out   32    core_clk   east   8 bits with 3-bit reliabilities
``out_last``         out   1     core_clk   east   last word of the retry
``seq_start``        in    1     core_clk   south  starts a retry
``seq_window_first`` in    12    core_clk   south  first sample of the window
``seq_window_len``   in    13    core_clk   south  detected bits of a pass, 1 to 4,096
``seq_passes``       in    2     core_clk   south  passes minus one
``seq_busy``         out   1     core_clk   south  in reset, retry running or output not drained
``seq_done``         out   1     core_clk   south  one-cycle pulse after the last word is written
``ring_in``          in    1     ring_clk   south  serial data into the segment
``ring_shift``       in    1     ring_clk   south  shift the segment one place
``ring_capture``     in    1     ring_clk   south  load the status frame
``ring_update``      in    1     ring_clk   south  execute the command in the segment
``ring_out``         out   1     ring_clk   south  serial data out of the segment
``scan_en``          in    1                south  scan shift enable
``scan_mode``        in    1                south  test mode, bypasses the reset synchronizers
``scan_in``          in    8                south  scan chain inputs
``scan_out``         out   8                south  scan chain outputs
==================== ===== ===== ========== ====== ==============================================

2. Capture
==========

2.1 Normal operation
--------------------

A read is a run of sample pairs that starts with a pair on which
``cap_first`` is high. That pair selects the record by ``cap_record`` and
restarts it at sample 0; ``cap_record`` is ignored on the other pairs of the
read. Pair p of a read holds samples 2p (``cap_data[7:0]``) and 2p+1
(``cap_data[15:8]``). Pairs need not come in consecutive cycles. Every
fourth pair completes a word, which is written to the record. A record's complete flag clears when a read of it starts. After 2,048
pairs the read is complete, the record's complete flag sets, and capture
waits for the next ``cap_first``.

2.2 Refusals and lost reads
---------------------------

Capture is closed from the cycle in which ``seq_start`` is taken to the
cycle of ``seq_done``, both included. A pair with ``cap_valid`` high in
that time is refused and sets CAP_REFUSED only, with or without
``cap_first``. Closing capture ends any read in
progress, and its partial word is not written.

Outside a read, a pair without ``cap_first`` is dropped and sets
CAP_LOST_FIRST. This holds after a refusal, after a complete read and after
a core reset, so a read that lost its first pair is never written at the
wrong position. A ``cap_first`` during a read restarts the record and
discards the partial word of the read it cuts, whose record stays not
complete.

3. Retry sequencing
===================

3.1 Start
---------

``seq_start`` is decided in the cycle in which it is high at the port. It
is taken when ``seq_busy`` is low and the window is valid: ``seq_window_len`` is 1 to 4,096 and ``seq_window_first``
plus ``seq_window_len`` is at most 4,096. The window inputs and
``seq_passes`` are sampled in that cycle. A ``seq_start`` while ``seq_busy``
is high is refused and sets START_REFUSED alone, whatever its window (not
while the core is in reset). A ``seq_start`` with an invalid window is
refused and sets WINDOW_REFUSED. A refused ``seq_start`` has no other effect.

3.2 Passes, done and busy
-------------------------

The retry runs seq_passes + 1 passes over the window (plan, section 9). The
last pass writes ceil(seq_window_len / 8) words to the output record, and
``seq_done`` pulses for one cycle after the last word is written.
``seq_busy`` is high from the cycle after ``seq_start`` is taken through the
cycle in which the last word is accepted on the stream, and low from the
next cycle. It is also high while ``core_rst_n`` is low, and it falls at the
third rising edge of ``core_clk`` after ``core_rst_n`` rises. A
``seq_start`` in the cycle between the second and the third edge is refused
with START_REFUSED, and an earlier one has no effect. The first slot of a
retry comes four cycles after the cycle in which ``seq_start`` is taken, and
the first slot of each later pass comes 16 cycles after the last slot of the
pass before. When ``seq_window_first`` modulo 8 is 7, the neighbor reads
start in the window's second word and the first slot of every pass comes
one cycle later. The throughput figure is the
number of cycles from the cycle in which ``seq_start`` is taken to the cycle
of ``seq_done``, divided by the number of passes. It is at most 4,200.

4. Output stream
================

Word w of the output record holds bits 8w to 8w+7 of the pass. Pass 1 keeps
the line through the means of its phase over the two halves of its last
three quarters, at a slope held within the lock range (plan section 5.7),
in every retry, and the written pass starts on that line and holds its
slope. The framing rule is that, in every block of 64 bits in which pass 1
holds one framing, bit k of the written pass comes from the same channel
bit as bit k of pass 1; past a slip of pass 1 that comes after the start
of its halves, it may instead keep the framing of the line, which is pass
1's before the slip. The written pass does not keep this rule in every
retry (plan section 5.7, run r57), and every retry that breaks it misses
release 1.2's requirement that every later pass be framed as pass 1:

* Where pass 1 holds one framing over the whole window, the written pass
  keeps it in every retry of the model's sweeps of 753 bits or more, at 2,
  3 and 4 canceller taps. It breaks the rule in 2 of 4,347 retries of 497
  to 1,100 bits at 4 taps, none of 4,373 at 2 and 1 of 4,362 at 3; in 8
  of 3,848 of 256 to 496 bits at 4 taps, 11 of 3,864 at 2 and 8 of 3,859
  at 3; in 45, 34 and 45 of about 1,920 of 128 to 255 bits; and in 87,
  70 and 82 of 1,978 of 32 to 127 bits.
* Where pass 1 slips a cycle while it acquires, before its halves start,
  the written pass keeps the line's framing from its first bit, a channel
  bit away from pass 1 over the blocks before the slip. Of the retries
  whose pass 1 slips, nearly all of them of this kind, the written pass
  breaks the rule in 31 of 162 of 753 bits or more at 4 taps (21 of 147
  at 2 taps, 25 of 158 at 3), and in 33 of 153 of 497 to 1,100 bits (18
  of 127, 21 of 138).
* Where pass 1 slips a cycle inside its halves, the written pass may be
  framed a bit or more away from pass 1 on both sides of the slip.

Bit k of the word is in nibble k: ``out_data[4k]`` is the bit and
``out_data[4k+3:4k+1]`` its reliability code, where 0 marks an erasure. Nibbles past the window's last
bit are 0. Words are streamed in order, from the first word written, while
the last pass runs. A word is transferred in a cycle in which ``out_valid``
and ``out_ready`` are both high. Once ``out_valid`` is high it stays high,
with ``out_data`` and ``out_last`` held, until the word is accepted.
``out_last`` is high on the last word of the retry. The output record takes
a write every eight bits, and the drain reads it in other cycles; a write
wins a conflict.

5. Register ring
================

5.1 Segment
-----------

The segment is 24 bits, seg[23:0]. On a rising edge of ``ring_clk``:

* ``ring_capture`` loads the status frame into the segment.
* otherwise ``ring_shift`` shifts seg = {``ring_in``, seg[23:1]}.
* ``ring_update`` executes the command that the segment held before the edge.

``ring_out`` is seg[0]. A command is shifted in with its bit 0 first, so
after 24 shifts command bit i is seg[i].

================ ==========================================================
Segment bits     Command
================ ==========================================================
23               1 write, 0 read
22:16            register address
15:0             write data
================ ==========================================================

The status frame loaded by ``ring_capture`` is given below. The sticky bits
16 to 18 clear when the frame is loaded.

================ ==========================================================
Segment bits     Status frame
================ ==========================================================
15:0             data of the last completed read
16               READ_VALID: a read completed since the last capture
17               REFUSED_RESET: an update refused or dropped because the
                 core was in reset
18               REFUSED_BUSY: an update refused while a transfer ran
19               core out of reset, as seen in the ring domain
20               a transfer is in progress
23:21            0
================ ==========================================================

5.2 Transfers
-------------

An update that is not refused latches the command into a holding register
and raises a request to the core domain. The core synchronizes the request,
executes the write or read, loads the read data into its own holding
register and raises the acknowledge. The ring synchronizes the acknowledge,
takes the read data, drops the request, and is idle once the acknowledge has
fallen. An update is refused and flagged while a transfer is in progress or
while the ring sees the core in reset. If the ring sees the core go into
reset during a transfer, it drops the request and sets REFUSED_RESET.

The request rises at the ``ring_clk`` edge that takes the update, edge 0.
The core's two-flop synchronizer and the acknowledge flop take three
``core_clk`` edges, so the acknowledge rises before edge 1 whenever a
``ring_clk`` period is longer than three ``core_clk`` periods, as at the
functional clocks (50 ns against 8.47 ns, or 7.5 ns in the 133 MHz grade).
The ring's two-flop synchronizer shows the acknowledge from edge 2, and the
request falls at edge 3. The fall takes the same path, so the acknowledge
falls before edge 4 and the ring sees it low from edge 5. A ``ring_capture``
at edges 1 to 5 therefore reports the transfer in progress, and an update at
edges 1 to 5 is refused with REFUSED_BUSY. An update at edge 6 or later is
taken. The data of a read and READ_VALID are in a frame captured at edge 4
or later.

The holding registers have no reset and change only when a new transfer
starts, so a reset of either domain in any cycle of a transfer leaves the
transfer either completed with its own command and data or without effect.
After a reset of either domain alone, the first update is refused until the
ring sees the core out of reset and no acknowledge is left high. The ring
itself stays in reset for two ``ring_clk`` edges after ``ring_rst_n`` rises,
and an update in that time is ignored with no flag. When both refusals
apply, REFUSED_RESET is set rather than REFUSED_BUSY. A flag that sets in the
edge of a ``ring_capture`` is kept for the next frame.

6. Registers
============

Registers are 16 bits wide at 7-bit addresses. A write to a configuration
register while ``seq_busy`` is high is refused and sets CFG_REFUSED, so the
configuration is fixed for a whole retry. STATUS can be written at any time.
Unlisted addresses read 0 and ignore writes. Bits outside the listed fields
read 0 and ignore writes. Reset values are those of the table.

========= =========== ======= ======= ====================================================
Address   Name        Access  Reset   Fields
========= =========== ======= ======= ====================================================
0x00      ID          RO      0x5252  identification
0x01      STATUS      RO/W1C  0x0000  sticky flags 5:0, live state 12:8 (section 6.1)
0x02      CANCEL      RW      0x00A7  enables 2:0 (inner, outer, layer), sh_c 7:4
0x03      EQUALIZER   RW      0x000C  sh_e 3:0
0x04      EQ_MAIN     RW      0x0400  initial w_3, 11:0
0x05      TARGET      RW      0x0040  t1, 9:0
0x06      TARGET_INIT RW      0x0020  initial t0, 9:0
0x07      DETECTOR    RW      0x0048  sh_t 3:0, REL_SHIFT 7:4
0x08      ERASE       RW      0x0004  ERASE_THRESHOLD 11:0
0x09      TIMING      RW      0x0021  kp 3:0, ki 7:4
0x0A      PHASE_INIT  RW      0x0000  PH at every pass start
0x10+4j+i CANCEL_COEF RO      0       c_{j,i}, sign-extended (j 0 inner, 1 outer, 2 layer)
0x20+i    EQ_COEF     RO      -       w_i, sign-extended, i 0 to 6
0x27      T0          RO      -       t0, sign-extended
0x28      INTEGRAL    RO      0       I, sign-extended
========= =========== ======= ======= ====================================================

The reset values detect the reference model's nominal channel (case
``workload``) with a bit error rate of about 0.05%. The canceller and
equalizer steps are small enough that the first lock-in does not pull them
away. TIMING sets a proportional shift of 1 and an integral shift of 2,
which gives the widest lock range of the datasheet's criterion (plan,
section 5.6). The proportional part then exceeds the step limit on most
outputs, so the loop steps by 1/128 of a sample and the integral sets the
mean step. CANCEL_COEF reads 0 for
taps at or above ``CANCEL_TAPS``. PHASE_INIT must lie in -2048 to 18432, and
the target step sh_t in 0 to 9 or at 15 (at 10 to 14 the gradient of +2
rounds to no step while -2 still steps, so t0 would drift down).

6.1 STATUS
----------

The table gives each STATUS bit, what sets it and when. A bit that sets in a
cycle reads 1 from the next cycle.

====== =============== ============================================ ===============================================
Bit    Name            Set by                                       Cycle
====== =============== ============================================ ===============================================
0      CFG_REFUSED     a configuration write while busy             sets in the cycle in which the write executes
1      START_REFUSED   ``seq_start`` while busy                     sets in the cycle after the ``seq_start``
2      WINDOW_REFUSED  ``seq_start`` with an invalid window         sets in the cycle after the ``seq_start``
3      CAP_REFUSED     a capture pair while capture is closed       sets in the cycle after the pair
4      CAP_LOST_FIRST  a pair without ``cap_first`` outside a read  sets in the cycle after the pair
5      ERASED          a bit of the written pass with code 0        sets in the cycle in which the bit is released
                                                                    (plan, section 17.2)
11:8   COMPLETE        record complete, bit 8 + record number       sets in the cycle after the read's last pair
12     RUNNING         a retry is running                           1 from the cycle after ``seq_start`` is taken
                                                                    through the cycle after ``seq_done``
====== =============== ============================================ ===============================================

Writing 1 to a sticky bit clears it. A flag that sets in the cycle of its
clearing write stays set.

7. Requests that meet
=====================

The table gives the outcome wherever two requests can meet on one resource.

====================================== ====================================================
Case                                   Outcome
====================================== ====================================================
capture pair in the cycle of a taken   refused, CAP_REFUSED; pairs of earlier cycles are
``seq_start``                          written before the first replay read
capture of any record during a retry   refused, CAP_REFUSED, the read in progress ends
first pair after capture reopens       written only with ``cap_first``, else CAP_LOST_FIRST
output write against a drain read      the write wins, the read waits one cycle
configuration write while busy         refused, CFG_REFUSED (addresses 0x02 to 0x0A). STATUS
                                       writes are taken, and writes to other addresses are
                                       ignored without a flag.
configuration write and ``seq_start``  a write executed in the cycle of a taken ``seq_start``
                                       is taken, and the retry uses the new value
ring update while the core is in reset refused, REFUSED_RESET in the status frame
ring update during a transfer          refused, REFUSED_BUSY
``seq_start`` while busy               refused, START_REFUSED
window past sample 4,095               refused at ``seq_start``, WINDOW_REFUSED
``ring_capture`` and ``ring_shift``    capture wins
====================================== ====================================================
