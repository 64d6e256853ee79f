.. ===========================================================================
.. r44_compact_floorplan.rst : floorplan trials of the compact derivative
.. ===========================================================================

================================================
r44 Compact derivative, floorplan trials
================================================

The derivative's floorplan (datasheet section 18) was tried in two forms,
each on the netlist of the ERASED change (``build/eco2/synth/rre.v``) with
the spare-cell base's settings, the outline of 1729.44 x 922.32 um and the
records in the four corners. Both were judged before detailed routing.

Trial 1 put the output record at the top of the band, one halo pair under
``u_rec_inner``, with the stream pins under it. It was stopped at the
floorplan by the review (row C1): 188 pins of ``u_rec_inner`` lie over the
output record and could leave only westward through a 40.68 um slot
without rows, which the router's layer adjustments leave about 129 tracks
of Metal3 and Metal5 for. It was not placed.

Trial 2 keeps 80 um of rows between ``u_rec_inner`` and the output record
(``RESULT_GAP_ROWS``), with the record at y 400.68 um and 154.0 um of rows
under it, and the stream pins from y 294.84 to 380.52 um. The placement
target is 0.68 (section 18.7). ``make compact-global-route`` took 44
seconds on 8 threads.

::

   [INFO GPL-0019] Utilization:                    58.377 %
   [INFO GPL-0023] Placement target density:       0.6800
   [INFO GRT-9038] Overflow of the first routes: 1992 tracks on 1314 gcell edges, 498 edges short of tracks.
   [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
   [INFO GRT-0018] Total wirelength: 1931072 um

The map below is the demand of the global route's guides over the track
supply of each 57.6 um tile, the highest of Metal2 to Metal5, with Metal2
to Metal4 taken away over the macros (``scripts/congestion_map.py``). The
band runs at 50 to 90%. Four spots reach 100% or more of the adjusted
tracks: the east margin beside the output record (x 1,670 to 1,729 um,
y 345 to 576 um), where Metal2 carries the nets that pass the record on
its east side, the mouth of the south channel (x 806 to 864 um, y 288 to
345 um), and the west ends of both record rows at the band's edge. The
slot above the output record stays under 100%. The router cleared every
spot to 3 tracks of overflow, against 30 in the base.

::

   691.2 57767897899X862258997768777775.
   633.6 .26767989X887878888886332111..2
   576.0 .2867X88778657876776772......18
   518.4 .28786787797987X6688865......XX
   460.8 33877898868677888665514......XX
   403.2 .4867777576776997777666......XX
   345.6 .6656897777698XX87777876555556X
   288.0 16675686687798XX987567676348846
   230.4 .455225653667699667677731211..1
   172.8 566666776777757X56667777667664.
   Metal2      49466 gcell tracks used of      89864,  55.0%
   Metal3      77618 gcell tracks used of     146717,  52.9%
   Metal4      68849 gcell tracks used of     218242,  31.5%
   Metal5      74153 gcell tracks used of     453011,  16.4%

The table compares the stages with the base's (run r39).

============================================ ===================== =====================
Figure                                       Base (r39)            Trial 2
============================================ ===================== =====================
placer utilization of the free area          33.2%                 58.4%
half-perimeter wire after global placement   1,070,436 um          1,065,143 um
worst setup, placed, before repair           +0.307 ns             -0.808 ns
global route overflow, first routes / final  765 / 30 tracks       1,992 / 3 tracks
global route wire                            1,914,236 um          1,931,072 um
setup at global route, slow                  +0.946 ns             +0.736 ns
hold at global route, slow / fast            +0.234 / +0.104 ns    +0.256 / +0.101 ns
``core_clk`` register spread, slow, grt      0.157 ns              0.404 ns
SRAM clock ahead of the registers, slow      0.167 ns              0.093 ns
placed drop estimate, VDD / VSS              1.37% / 0.95%         1.84% / 2.13%
============================================ ===================== =====================

The worst path before repair runs from ``u_regs.cancel_shift[0]`` to the
canceller's coefficient accumulators, a fanout net that the denser band
stretches, and repair at placement takes it to positive slack. The
register spread of the tree is 2.6 times the base's, between leaves of the
equalizer at both ends (``update_vector[62]`` at 1.160 ns and
``shifted[46]`` at 1.706 ns). Its cause was not traced, and it costs no
path a miss at global route.
With no overflow left to speak of and setup met, trial 2 went on to
detailed routing (``make compact-final``, 1.5 minutes): 0 router markers,
0 antenna violations, setup +0.644 ns and hold +0.287 / +0.108 ns after the
ECO stage. Its sign-off is run r45.
