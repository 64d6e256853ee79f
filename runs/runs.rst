.. ===========================================================================
.. runs.rst : table of the runs that decided something
.. ===========================================================================

==============
Unzha-RRE runs
==============

Each row is a run of the flow or of a check whose result changed the design
or the flow. The record of each run is in this folder under its number.
Timing is the worst setup slack (WNS) and its total (TNS) at the slow corner
in ``func``, with derates and uncertainty and ideal clocks before the tree.

==== ============================== ============ ========= ======== ====== ======== ===== ============ =============================
Run  What                           Stage        WNS (ns)  TNS (ns) Hold   Overflow DRC   Area (um2)   Result
==== ============================== ============ ========= ======== ====== ======== ===== ============ =============================
r01  tap count study                synthesis    -         -        -      -        -     363,496      CANCEL_TAPS = 4
r02  latency, first RTL             simulation   -         -        -      -        -     -            10/11 cycles, fails
r03  latency after finding S5       simulation   -         -        -      -        -     -            9/10 cycles, passes
r04  mutants, first bench           bench        -         -        -      -        -     -            24 of 30, fails
r05  mutants after new tests        bench        -         -        -      -        -     -            30 of 30, passes
r06  first placement, 4 taps        placement    +0.100    0.000    n/a    n/a      n/a   416,672      53.00% start
r07  first whole sign-off           GDS          +1.012    0.000    +0.063 0        0     453,039      all pass but record
r08  own scripts, final layout      GDS          -         -        -      -        -     -            all pass
r09  recorded whole sign-off        GDS          +1.012    0.000    +0.063 0        0     453,039      SIGNOFF PASS
r10  timing loop lock range         model        -         -        -      -        -     -            TIMING 0x0021, +-1/286
r11  decap cells before routing     GDS          +0.984    0.000    +0.089 0        0     454,386      64,025 decaps, M1 clean
r12  first clean make signoff       GDS          +0.984    0.000    +0.089 0        0     454,386      rtl fails, rest pass
r13  density deck on the GDS        GDS          -         -        -      -        -     -            Metal2-5, TopMetal1 low
r14  clean make signoff             GDS          +0.984    0.000    +0.089 0        0     454,386      SIGNOFF PASS
r15  release run                    GDS          +0.984    0.000    +0.089 0        0     454,386      SIGNOFF PASS, release
r16  metal fill, density deck       GDS          +0.969    0.000    +0.089 0        0     453,642      density met, TopMetal2 top
r17  rtl check at each commit       rtl check    -         -        -      -        -     -            cause found, list removed
r18  SPEF units, trial top          views        -         -        -      -        0     -            trial passes, r14 LEF fails
r19  clean make signoff, filled     GDS          +1.110    0.000    +0.087 0        0     453,642      SIGNOFF PASS
r20  release run                    GDS          +1.110    0.000    +0.087 0        0     453,642      SIGNOFF PASS, release
r21  sign-off density option        drc          -         -        -      -        1     -            fails on TM2.c alone, off
r22  framing of later passes        model        -         -        -      -        -     -            0 of 72, 1 of 160 changed
r23  release 1.2 ECO, sign-off      GDS          +0.462    0.000    +0.061 -        0     480,772      all pass but a goal, re-derived
r24  clean make signoff, both       GDS          +0.462    0.000    +0.061 -        0     480,772      SIGNOFF PASS, both configs
r25  release run, release 1.2       GDS          +0.462    0.000    +0.061 -        0     480,772      SIGNOFF PASS, release
r26  grade, first layout at 7.5 ns  GDS          +0.385    0.000    +0.104 0        0     475,396      3 classes fail placed, closed
r27  grade, first whole sign-off    GDS          +0.382    0.000    +0.099 0        0     475,507      clock slew 166 ps, fails
r28  grade, clock tree trials       GDS          +0.424    0.000    +0.106 0        0     479,292      trial D, 131.7 ps, passes
r29  grade, sign-off of the tree    GDS          +0.424    0.000    +0.106 0        0     479,292      view check 37 ps, fails
r30  grade, recorded sign-off       GDS          +0.416    0.000    +0.066 0        0     479,849      SIGNOFF PASS, recorded
r31  clean make signoff, all three  GDS          +0.416    0.000    +0.066 0        0     479,849      SIGNOFF PASS, three configs
r32  release run, 133 MHz grade     GDS          +0.416    0.000    +0.066 0        0     479,849      SIGNOFF PASS, release
r33  power of release 1.2 by part   GDS          -         -        -      -        -     -            registers 14.16 of 25.26 mW
r34  low-power gates, tree trials   GDS          +0.907    0.000    +0.088 0        0     471,860      22.68 mW, goal fails
r35  update vectors from the lines  GDS          +1.066    0.000    +0.073 0        0     441,540      19.29 mW, scan_in[1] fails
r36  low-power, recorded sign-off   GDS          +1.014    0.000    +0.076 0        0     441,661      all pass but views
r37  clean make signoff, all four   GDS          +1.014    0.000    +0.076 0        0     441,661      SIGNOFF PASS, four configs
r38  release run, low-power build   GDS          +1.014    0.000    +0.076 0        0     441,661      SIGNOFF PASS, release
r39  spare base, recorded sign-off  GDS          +0.963    0.000    +0.087 0        0     446,990      SIGNOFF PASS, reach 313 um
r40  ERASED flag, metal-only ECO    GDS          +0.962    0.000    +0.086 0        0     446,990      SIGNOFF PASS, no cell edit
r41  clean make signoff, all six    GDS          +0.962    0.000    +0.086 0        0     446,990      SIGNOFF PASS, six configs
r42  release run, ERASED change     GDS          +0.962    0.000    +0.086 0        0     446,990      SIGNOFF PASS, release
r43  ERASED flag, spares by place   GDS          +0.962    0.000    +0.087 0        0     446,994      SIGNOFF PASS, 3 clusters
r44  compact floorplan, trial 2     global route +0.736    0.000    +0.101 3        n/a   449,245      routes clean, trial 1 not run
r45  compact, recorded sign-off     GDS          +0.559    0.000    +0.092 0        0     449,714      SIGNOFF PASS, 1.595 mm2
r46  release run, ERASED change     GDS          +0.962    0.000    +0.087 0        0     446,994      SIGNOFF PASS, release
r47  clean make signoff, all seven  GDS          +0.559    0.000    +0.092 0        0     449,714      SIGNOFF PASS, seven configs
r48  release run, compact           GDS          +0.559    0.000    +0.092 0        0     449,714      SIGNOFF PASS, release
r49  framing repair, model sweeps   model        -         -        -      -        -     -            0 of 2,885 changed, 7 before
r50  framing repair, six layouts    GDS          +0.151    0.000    +0.043 0        0     501,076      five PASS, release 1.2 open
r51  late line fit, model sweeps    model        -         -        -      -        -     -            0 of 1,483 short, 3 held out
r52  late line fit, six layouts     GDS          +0.219    0.000    +0.042 0        0     491,993      SIGNOFF PASS, all six
r53  line through halves, model     model        -         -        -      -        -     -            8 of 1,976 tiny, 94 before
r54  line through halves, layouts   GDS          +0.133    0.000    +0.039 0        0     516,311      SIGNOFF PASS, all six
r55  slope held, model sweeps       model        -         -        -      -        -     -            3 of 1,976 tiny, 8 before
r56  slope held, six layouts        GDS          +0.192    0.000    +0.063 0        0     517,804      SIGNOFF PASS, all six
r57  framing rule, block by block   model        -         -        -      -        -     -            rule broken, 5 bench misses
r58  framing rule, six sign-offs    GDS          +0.192    0.000    +0.063 0        0     517,804      SIGNOFF PASS, all six
r59  six sign-offs, new machine     GDS          +0.192    0.000    +0.063 0        0     517,804      SIGNOFF PASS, all six
r60  later passes realigned, study  model        -         -        -      -        -     -            slips mostly mended
==== ============================== ============ ========= ======== ====== ======== ===== ============ =============================

Area is the standard-cell area (r01 before scan, r06 with scan flops
counted, r07 after the tree and repair). The timing of r16 comes from the
router's extraction with the metal fill, and that of r19, r20 and r23 from
the sign-off command's, which does not read the fill. The ECO of r23 routes
incrementally and reports no overflow. The figures of r24 are those of the
release 1.2 configuration; its release 1.1 figures equal r19's. Runs r26
to r32 are those of the 133 MHz grade at 7.5 ns, and r31 gives the grade's
figures; its release 1.1 and 1.2 figures equal r19's and r23's. The figures of r26, r28
and r29 are the flow's own after its routed repair (area at global
route), and those of r27 and
r30 sign-off's. Runs r33 to r38 are those of the low-power build at 8.47 ns,
with sign-off's figures of the chosen layout, which r37 repeated. Runs r39
to r42 are those of release 1.5, the spare-cell base (r39) and the ECO on
it (r40), with sign-off's figures; r41 and r42 give the ECO's. Run r43
repeats the ECO with its spares chosen by place, with sign-off's figures.
Runs r44 and r45 are those of the compact derivative, r44 with the flow's
own figures at global route and r45, r47 and r48 with sign-off's, and
r46 is the release run of the ECO of r43. Run r47 signed off all seven
configurations and gives the derivative's figures. Run r49 is the framing
repair in the reference model, and r50 its six layouts with sign-off's
figures, the least slack and the largest area over them. Runs r51 and r52
are the same for the late line fit, r53 and r54 for the line through the
halves, and r55 and r56 for its slope held within the lock range. Run
r57 counts the framing rule block by block in the model and the bench,
and r58 signs off the six layouts of r56 again with that bench; r59
rebuilds them on a new machine and signs them off once more. Run r60
measures in the model how far a realignment of the later passes to pass
1's bits would keep the rule. Hold, overflow and DRC are not measured
before the tree and the router.
