.. ===========================================================================
.. r45_compact_closure.rst : closure and sign-off of the compact derivative
.. ===========================================================================

================================================
r45 Compact derivative, closure and sign-off
================================================

Trial 2 of run r44 was routed, filled and signed off with ``signoff run
signoff/rre_compact.toml --record``, and the derivative's own scripts ran
on it (``make compact-own-checks``). Three attempts came before the
signed-off layout, that of commit 9b88a19.

============ ============================================== ===============================================
Attempt      What was seen                                  Change
============ ============================================== ===============================================
1            sign-off failed design and bench only: the     none to the design; the run was repeated with
             case set of the ERASED change was written      nothing else running in the build folder
             again by another make while the run read it
             (``build/eco2/src/tests/cases`` missing)
2            every sign-off check passed, but the kit's     Metal2 keep-out 0.45 um, Metal3 0.6 um, both
             density deck failed ``AFil.g`` (Activ 34.44%), with shapes down to 0.6 um; Activ fill in the
             ``M2.j`` (Metal2 30.81%) and ``M3.j`` (Metal3  halos and margins
             34.13%), under 35% of the die
3            density passed (Activ 37.40%, Metal2 35.48%,   shapes of 1 um and more only, Metal3 back to
             Metal3 36.21%), but sign-off's DRC failed      0.84 um, and fill in the margin between core
             ``M2Fil.a1`` and ``M3Fil.a1`` on 62,567 fill   and die up to 1 um from the edge
             shapes under 1 um wide
============ ============================================== ===============================================

The density deck on attempt 2:

::

   Activ         34.44%   35.00%   55.00%
   Metal2        30.81%   35.00%   60.00%
   Metal3        34.13%   35.00%   60.00%
   fail  AFil.g     1
   fail  M2.j       1
   fail  M3.j       1

The SRAMs hold 35% Activ, 38% Metal2 and 41% Metal3 of their own area, so
the rest of the die held Metal2 at about 25%: at the base's keep-out of
0.84 um a Metal2 wire blocks a strip 1.88 um wide, about one wire's share
of the band's tracks, and the fill found little room between the wires.
The fill step was tried on the routed layout alone with other rules, each
figure the die's Metal2 that the new fill gives:

=================================================== ===============
Metal2 fill                                         Metal2 of die
=================================================== ===============
keep-out 0.84 um, base's shapes (attempt 2)         30.8%
keep-out 0.84 um, shapes down to 0.6 um             31.4%
keep-out 0.6 um, shapes down to 0.6 um              33.6%
keep-out 0.45 um, base's shapes                     34.4%
keep-out 0.45 um, shapes down to 0.6 um             35.7%
=================================================== ===============

Attempt 3 took the last, with Metal3 at 0.6 um, and passed the density
deck, but the kit's rules want fill at least 1 um wide:

::

   FAIL  drc          3 of 5 items passed, 1103 s
         fail rule/M2Fil.a1: 37726 of 'Min. Metal2:filler width = 1.00'
         fail rule/M3Fil.a1: 24841 of 'Min. Metal3:filler width = 1.00'

With 1 um shapes and more, the core alone gives at most 34.5% on Metal2
even at the kit's 0.42 um keep-out. The margin between the core and the
die, 10 um wide on every side, held no fill, and filled up to 1 um from
the die edge it adds about 2 points on each layer:

=================================================== =============== ===============
Fill area, keep-out, shapes                         Metal2 of die   Metal3 of die
=================================================== =============== ===============
core, 0.45 um, base's shapes and 1 x 2, 1 x 3 um    34.4%           37.6%
core, 0.42 um, the same                             34.5%           37.7%
die less 1 um, 0.45 um, base's shapes               36.3%           39.5%
=================================================== =============== ===============

The signed-off layout fills the die less 1 um on every layer, with Metal2
at 0.45 um and every other layer at the base's keep-out and shapes, and
puts Activ fill squares into the halos and margins of the merged GDS.

::

   figures: power_mw=19.355 setup_slack_ns=0.559 hold_slack_ns=0.092 synth_cells=26335
            die_area_um2=1595097 placed_cells=31210 wire_length_um=1444597 ir_drop_pct=0.055
            clock_skew_ns=0.423 port_skew_ns=0.204
   SIGNOFF PASS rre_compact: 30 passed; not applicable: frozen, levels, faults, record

   layer        density    least  largest
   Activ         37.40%   35.00%   55.00%
   Metal2        36.31%   35.00%   60.00%
   Metal3        36.20%   35.00%   60.00%
   Metal3            8     30.18%     37.15%  (400, 0)   least 800 um window

The own scripts all passed: the layout check on the placed design (die
1.595 mm2 at 1.875 to 1, 71.12% starting utilization, 55.85% row density,
chains of 402 or 403 ``core_clk`` flops), scan shift through all 8 chains
(467 shift cycles), four-state on the RTL and the final netlist, latency 9
and 10 cycles on the RTL and the final netlist, loop slack (phase loop
+0.852 ns, canceller +0.599, equalizer +0.801, t0 +0.990), the clock report
at both corners, tree-pin slew at both corners and modes (144.4 ps slow,
81.3 ps fast, limit 150 ps), pin map, TopMetal2, decap, the spare report on
the final layout (worst reach 297.0 um of 320), the view check (largest
difference 17.0 ps at ``cap_valid``, tolerance 30 ps) and its integration
trial (112 of 112 nets), timing of the filled layout (setup +0.428 ns, hold
+0.291 / +0.098 ns) and the density deck.

The table compares the derivative with the base of run r39.

============================================ ===================== =====================
Figure                                       Base (r39)            Derivative (r45)
============================================ ===================== =====================
die, core                                    2.133 / 2.069 mm2     1.595 / 1.538 mm2
starting utilization, row density            52.9%, 32.6%          71.1%, 55.9%
placed cells, cell area                      30,858, 446,994 um2   31,210, 449,714 um2
wire                                         1,427,690 um          1,444,597 um
setup, slow, ``func``                        +0.963 ns             +0.559 ns
hold, fast, ``func``                         +0.087 ns             +0.092 ns
power, workload, typical                     19.11 mW              19.35 mW
static drop                                  0.046%                0.055%
``core_clk`` insertion, slow, mean           1.34 ns               1.46 ns
register skew, slow                          0.160 ns              0.425 ns
tree pins, worst slew, slow / fast           138.2 / 71.0 ps       144.4 / 81.3 ps
SRAM clock ahead of the registers, slow      0.17 ns               0.08 ns
spares, worst reach                          313.1 um              297.0 um
decap                                        2,203 pF              722 pF
filled layout, setup / hold fast             +0.877 / +0.078 ns    +0.428 / +0.098 ns
least density window                         27.46% (Metal2)       30.18% (Metal3)
============================================ ===================== =====================

The worst setup path, +0.559 ns, runs from ``u_regs.cancel_shift[1]`` into
the canceller's coefficients, the fanout net that run r44 found stretched
by the band, and the register skew is 2.7 times the base's. Neither was
worked on further, since every target holds. The decap falls to a third,
because the denser rows leave a third of the gaps, and the static drop
stays at 0.055%.
