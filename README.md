# Unzha-RRE

Unzha-RRE is the read retry engine of an archival optical drive controller.
When a code row fails, it replays four captured reads (the target track, both
neighbor tracks and the adjacent layer) through a crosstalk canceller, timing
recovery, a 7-tap adaptive equalizer and a 6-state PRML detector, and streams
the detected bits with 3-bit reliabilities and erasure flags to the
product-code decoder. It is hardened as one flat IHP SG13G2 macro, `rre`, at
118 MHz (8.47 ns at the slow corner, 1.08 V, 125 C), with five single-port
SRAMs and a 20 MHz register ring.

![Routed layout](doc/layout.png)

The picture shows release 1.2's layout without its metal fill (run r23,
commit d90a6c7), drawn by `make eco-layout-image`.

## Release 1.2

Release 1.2 is commit 9545537. It keeps the frozen RTL of release 1.1 and
changes one behavior as an engineering change: pass 1 of a retry keeps the
straight line that its phase follows, and every later pass starts on it
with the slope held, so that every pass is framed as pass 1 (datasheet
section 5.7, design review V5 and T1 to T8). The change is a patch in
`eco/`, applied to a copy of the sources, and a scripted stage on release
1.1's routed, filled database (`make eco`). `make signoff` rebuilds and
signs off release 1.1 with `signoff/rre.toml`, then builds the ECO and
signs it off with `signoff/rre_eco1.toml`, whose `[frozen]` table holds
pins, outline, placement and clock tree to release 1.1's layout.

One `make signoff` from a clean checkout of that commit rebuilt both
releases, gave SIGNOFF PASS for `signoff/rre.toml` (31 checks) and for
`signoff/rre_eco1.toml` (32 checks), and every own script passed on both
layouts (run r24, 62 minutes). The release run `signoff run
signoff/rre_eco1.toml --release` gave SIGNOFF PASS with nothing open (run
r25). Both final DEF files, both synthesized netlists and the views of each
release came out byte-identical to those of the stepwise builds (r19 and
r23).

The table compares the two releases. Release 1.2's figures come from run
r23 (the ECO's whole sign-off and own scripts at commit d90a6c7, whose
layout the later commits do not change), and release 1.1's from r19.

| Target | Specification | Release 1.1 (r19) | Release 1.2 (r23) |
|---|---|---|---|
| Framing of later passes | every pass framed as pass 1 | 13 of 72 four-pass retries changed in the model (design sweep) | 0 of 72; 1 of 160 on held-out seeds, a pass 1 that slips itself (r22); bench `framing_shifts` 0 |
| Written-pass bit errors, model | not above release 1.1 | 177 of 290,304 (design sweep), 820 of 645,120 (held-out) | 112 and 321 (r22) |
| Cells | about 31,000, at most 49,000 | 24,340 after synthesis, 28,766 placed | 26,071 after synthesis; 3,277 added and 1,029 removed by the ECO |
| Setup at 8.47 ns, slow corner, OCV | met | +1.110 ns | +0.462 ns (integral to the new sums) |
| Hold, slow and fast corners | met | +0.326 ns, +0.087 ns | +0.234 ns, +0.061 ns |
| Timing with the metal fill (router's extraction) | met | setup +0.969 ns, hold +0.089 ns | setup +0.365 ns, hold +0.054 ns |
| Outline, pins, placement, clock tree | kept from release 1.1 | - | 0 changes; 0 release cells moved or resized; 91 new clock sinks |
| Pass length | at most 4,200 cycles | 4,143 cycles | 4,170 cycles (42 skips, 43 stalls) |
| Adaptation latency, RTL and gate level | at most 10 cycles | 9 and 10 | 9 and 10 |
| Loop accumulate | one cycle | phase loop +1.309 ns, canceller +1.170, equalizer +1.124, t0 +1.597 | phase loop +0.819 ns, canceller +1.127, equalizer +1.110, t0 +1.511 |
| Static IR drop | 3% per rail, workload | 0.064% VDD, 0.040% VSS | 0.064% VDD, 0.040% VSS |
| Clocks | built trees | clock skew 0.117 ns, slew 52.3 ps | clock skew 0.179 ns, slew 104.2 ps at a new register (limit 150 ps) |
| DRC, LVS, antennas | clean | clean | clean |
| Density | the kit's rules | within limits, least window 26.8% (Metal2) | within limits, least window 26.4% (Metal2) |
| Power | reported | 24.5 mW | 25.3 mW |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 99.5%, 97.6% | 99.1%, 97.2% |
| Lock range | stated in the datasheet | -1/286 to +1/286 | unchanged (pass 1 unchanged) |
| Decoupling | in the free rows | 2,195 pF | 2,119 pF |

The run records are in `runs/`: r22 (framing in the model), r23 (the ECO),
r24 (the clean `make signoff`) and r25 (the release run). Release 1.1 was commit 6acecf5 (runs r19 and r20), release 1.0
commit 6ad3d78 (r14 and r15).

### Closed and open

Closed in this release: V5 (later passes framed as pass 1), V7 (integral
on both rails at ki 0 and 1 in the bench), the change's review findings T1
to T8 (Unzha-RRE design review, section 1).

Open, each with its figure:

- The held-out sweep of the model still counts 1 of 160 retries as
  changed: pass 1 itself slips a cycle after its keep span at +1/286, and
  the later passes keep pass 1's earlier framing (r22). The issue's
  requirement of no change on that sweep is therefore not met by this
  measure.
- Windows under 497 bits keep nothing, and their later passes restart as
  pass 1 did, which still changed framing in 2 of 48 retries at 300 bits
  (32 of 192 short retries in release 1.1).
- Beyond the lock range (1/273 to 1/250) the written pass of release 1.2
  made more errors after output 1,024 than release 1.1's (1,681 against
  1,423 in 192 retries), although it changed framing less often (r22).
- No bench case reaches the slip bound of 63 skips (V4): the loop does not
  follow a phase that reverses at full step every 33 updates, and the
  longest bench pass has 42 skips and 4,170 cycles.
- The kept integral's saturation is not reached by any case (one arm
  cannot be), and kept lines exactly on the wrap thresholds were not found,
  so a change of > to >= there would go unseen by the bench.
- The ECO's stage never exercised its repair on the routed layout or its
  antenna repair, and the router moved about 500 neighbour nets, clock
  wires among them, beyond the nets whose pins changed.
- Scan chain 5 holds the 91 new flops (557 flops), so a shift takes 621
  cycles against 530.
- Carried over from release 1.1: the sign-off command's extraction does
  not read the metal fill (`make fill-timing` stands in), its density
  option is off (r21), the static drop is computed with every TopMetal1
  pin as an ideal source, one control mutant survives (`passes_left`
  after the last pass, which no port can show), and the integration trial
  routes straight wires and places no antenna diode.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks of both releases (release 1.2's on the patched copy that
`make eco-cases` writes into `build/eco/src`), synthesis, the layout flow through detailed placement with its checks
(`make layout-check`, and `make layout-check-bad`, which must see the check
fail on bad inputs), the equivalence of the placed scan netlist to the RTL,
`signoff run --early` on the placed DEF and `scripts/measure_latency`.

`make signoff` rebuilds everything from a clean checkout. For release
1.1 it runs synthesis, the layout to the filled GDS (`make final`), the
views (`make views`), the whole sign-off run with `signoff/rre.toml` and
the project's own scripts (`make own-checks`: scan shift through every
chain, four-state on the RTL and the netlist, latency on the RTL and the
final netlist, loop slack, clock report at both corners, pin map,
TopMetal2, decap capacitance, the view check with its integration trial,
timing of the filled layout and the kit's density deck). It then runs
`make eco-signoff`: the patched sources and cases (`make eco-sources`,
`make eco-cases`), the release run's synthesis choices and the patched
netlist (`make eco-choices`, `make eco-synth`), the ECO (`make eco`), its
views (`make eco-views`), the whole sign-off run with
`signoff/rre_eco1.toml` and the same own scripts on the ECO's layout and
the patched RTL (`make eco-own-checks`, with `make eco-eq`, the proof of
the patched netlist against the patched RTL). It took 62 minutes in run r24, most of it in the sign-off command's DRC
and the density deck. The build folder `build/` should be a link to a folder outside the
checkout, such as one under `/var/cache`. Single steps are `make synth`,
`make place`, `make final`, `make views`, `make eq`, `make early`,
`make bench`, `make own-checks`, `make density`, `make fill-timing` and
`make layout-image`. The checks that must fail on bad inputs are
`make layout-check-bad`, `make views-check-bad`, `make pin-map-bad`,
`make density-bad` and `make fill-timing-bad`.
`python3 model/gen_cases.py` regenerates the test cases in `tests/cases`
from the reference model, and `python3 model/lock_range.py` measures the
timing loop's lock range. `scripts/framing_sweep.py MODEL_DIR` counts the
retries whose later passes are framed otherwise than pass 1, on `model/`
or on the patched model in `build/eco/src/model`. An edited copy of
`rtl/`, `model/` and `tb/` becomes the patches of `eco/` with
`scripts/eco_patch EDIT_DIR`, and `scripts/eco_frozen.py` writes the
`[frozen]` table of `signoff/rre_eco1_frozen.toml` from the ECO's reports.
`make eco-layout-image` draws the ECO's layout into `doc/layout.png`.

## Views

`make eco-views` writes the hand-off views of release 1.2 from the ECO's
layout into `build/eco/views/`, and `make views` those of release 1.1 into
`build/views/`. The LEF and the two Liberty files of each are kept in
`views/eco1/` and `views/`, and each sign-off configuration compares its
own with each new build. The LEF is the same in both releases.

| File | View |
|---|---|
| `rre.gds` | merged layout with the five SRAMs and the metal fill |
| `rre.lef` | abstract: pins with antenna figures, TopMetal1 supply straps, obstructions on Metal1 to TopMetal1 with a cut-out around each pin |
| `rre_slow.lib`, `rre_fast.lib` | timing models, slow (1.08 V, 125 C, max RC) and fast (1.32 V, -40 C, min RC), `func` mode |
| `rre.v`, `rre_pg.v` | final netlist, without and with supply ports |
| `rre_slow.spef`, `rre_fast.spef` | parasitics at maximum and minimum RC, metal fill included, each corner's values in 1 PF |
| `rre_func.sdc`, `rre_shift.sdc` | constraints of each mode, readable without the sign-off install |

`doc/integration.rst` gives the pin map, supplies, clocks, port budgets,
resets, test, antennas and power for chip integration.

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design against the limits in `signoff/rre.limits.toml`; only its SIGNOFF PASS
counts as signed off. It also needs the IHP SG13G2 kit under `$PDK_ROOT`,
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, OpenSTA, Yosys, KLayout,
ngspice, Verilator, Python 3 and GNU patch. Synthesis, place and route, simulation and
equivalence use the team's tools, which are named, with their versions and
the step each runs, in `tools/README.rst`; every call to them is in `tools/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | datasheet and specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, review findings, layout picture |
| `rtl/` | SystemVerilog RTL of release 1.1, one module per file, held by the lock |
| `eco/` | release 1.2's change as patches to the RTL, model and testbench, its make rules, design file and rebuilt registers |
| `model/` | bit-exact reference model, channel generator, case generator, lock range |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases, latency bench, integration trial top, bad inputs of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, decap, ECO, metal fill and view settings and scripts |
| `scripts/` | own checks, view scripts, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `views/` | committed LEF and Liberty views, release 1.2's in `views/eco1/` |
| `runs/` | run table and run records |
| `tools/` | synthesis script, tool layer of the Makefile, tool notes |
