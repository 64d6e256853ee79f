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

## Release 1.1

Release 1.1 is commit 6acecf5. It keeps the frozen RTL and adds metal fill
to the kit's density rules, an abstract whose obstruction opens around each
pin, SPEF files in plain units, and synthesis names that let the sign-off's
rtl check pair every register. One `make signoff` from a clean checkout of
that commit rebuilt the design from synthesis to the filled GDS and the
views, gave SIGNOFF PASS, and every own script passed (run r19). The
release run `signoff run signoff/rre.toml --release` on that layout gave
SIGNOFF PASS with nothing open (run r20). The figures below come from r19
unless the table names another run, and the run records are in `runs/`.
Release 1.0 was commit 6ad3d78 (runs r14 and r15).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 31,000, at most 49,000 | 24,340 cells and 5 SRAMs after synthesis, 28,766 placed | r19 |
| Setup at 8.47 ns, slow corner, OCV | met | +1.110 ns after routing, extracted without fill; +0.969 ns with the fill in the router's extraction | r19 |
| Hold, slow and fast corners | met | +0.326 ns slow, +0.087 ns fast; +0.336 and +0.089 ns with the fill | r19 |
| Outline | 3:2 at 53% starting utilization, fixed at RTL freeze | die 1786.08 x 1194.48 um, core 1765.92 x 1171.80 um, 52.98% | r06, r19 |
| Pass length | at most 4,200 cycles | 4,143 cycles, longest bench run | r19 |
| Adaptation latency, RTL and gate level | at most 10 cycles | 9 on sample slots, 10 on skip slots, in RTL and in the final netlist | r19 |
| Loop accumulate | one cycle | slack of phase loop +1.309 ns, canceller +1.170, equalizer +1.124, t0 +1.597 | r19 |
| Static IR drop | 3% per rail, workload | 0.064% VDD, 0.040% VSS, fed over the TopMetal1 pins | r19 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid Metal1, Metal5, TopMetal1, fill Metal1 to TopMetal1, no TopMetal2 | r19 |
| Clocks | built trees | core_clk skew 0.117 ns, SRAM branch 0.59 ns early, slew 52.3 ps | r19 |
| DRC, LVS, antennas | clean | 0 markers with every rule, LVS clean with the fill, 0 antenna violations | r19 |
| Density | the kit's rules | Activ to TopMetal1 within limits over the die and in every 800 um window, least window 26.8% (Metal2); TopMetal2 left to the top | r19 |
| Power | reported | 24.5 mW on the workload, typical corner | r19 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | r19 |
| Coverage | 90% of lines and branches | 99.5% of lines, 97.6% of branches | r19 |
| Timing loop lock range | stated in the datasheet | -1/286 to +1/286 at the reset TIMING 0x0021 | r10 |
| Decoupling | in the free rows | 64,084 decap cells, 2.19 nF | r11, r19 |

The latency is measured as the datasheet defines it (section 2.4). At the
interpolator phases that give a new sample no weight, the first accumulator
that the sample changes comes up to 11 cycles after its slot
(runs/r02_latency_canceller.rst). The block has one level, so flat timing
across a hierarchy does not apply. The sign-off command extracts without
the metal fill, so its slack is that of the unfilled wiring, and
`make fill-timing` times the filled layout with the views' parasitics,
which the router extracts with the fill (datasheet 12.7).

### Closed and open

Closed in this release: metal fill with the kit's density rules met on
every layer that the block draws (r16, r19), the cause of the rtl check's
renamed-register list, which is gone (design review H1, r17), SPEF files
that hold each corner's values in plain units (H2), and an abstract that a
trial top routes to and feeds without entering its obstruction (H3, r18).

Open, each with its figure:

- The sign-off command's extraction does not read the metal fill, so its
  slack figures are those of the unfilled wiring. The router's extraction
  does, and the filled layout keeps +0.969 ns of setup and +0.089 ns of
  hold (`make fill-timing`).
- The sign-off command's density option is off. Run once on this layout,
  it failed only on TM2.c, the kit's 25% minimum of TopMetal2, which is the
  top's layer (r21). `make density` runs the same deck and counts every
  rule but TopMetal2's.
- No bench case reaches the slip bound of 63 skips a pass (about 4,190
  cycles), so the longest measured pass is 4,143 cycles (review V4).
- A later pass can lock one sample away from the first, so the written pass
  is framed one bit off in 13 of 72 four-pass retries of the reference model
  near a half-sample signal phase (review V5, datasheet 5.6).
- No bench case runs the integral on a rail at ki 0 or 1 (review V7).
- The static drop is computed with every TopMetal1 pin as an ideal source,
  so it holds only the drop below the straps (integration notes, section 5).
- One control mutant survives (`passes_left` after the last pass), which no
  port can show.
- The integration trial routes straight 150 um wires to pins that face the
  block's pins, and it places no antenna diode, so turns near the block's
  edge and the top's antenna rules were not tried.
- The record output registers are not placed in rows along the record pins,
  as first planned. Their read paths keep over 1.3 ns of slack, and the
  worst setup path is now a canceller coefficient update.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, synthesis, the layout flow through detailed placement with its checks
(`make layout-check`, and `make layout-check-bad`, which must see the check
fail on bad inputs), the equivalence of the placed scan netlist to the RTL,
`signoff run --early` on the placed DEF and `scripts/measure_latency`.

`make signoff` rebuilds everything from a clean checkout: synthesis, the
layout to the filled GDS (`make final`), the views (`make views`), the whole
sign-off run and the project's own scripts (`make own-checks`: scan shift
through every chain, four-state on the RTL and the netlist, latency on the
RTL and the final netlist, loop slack, clock report at both corners, pin
map, TopMetal2, decap capacitance, the view check with its integration
trial, timing of the filled layout and the kit's density deck). It took
36 minutes in run r19, most of it in the sign-off command's DRC and the
density deck. The build folder `build/` should be a link to a folder outside the
checkout, such as one under `/var/cache`. Single steps are `make synth`,
`make place`, `make final`, `make views`, `make eq`, `make early`,
`make bench`, `make own-checks`, `make density`, `make fill-timing` and
`make layout-image`. The checks that must fail on bad inputs are
`make layout-check-bad`, `make views-check-bad`, `make pin-map-bad`,
`make density-bad` and `make fill-timing-bad`.
`python3 model/gen_cases.py` regenerates the test cases in `tests/cases`
from the reference model, and `python3 model/lock_range.py` measures the
timing loop's lock range.

## Views

`make views` writes the hand-off views of the final layout into
`build/views/`. The LEF and the two Liberty files are also kept in `views/`,
and the sign-off run compares them with each new build.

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
ngspice, Verilator and Python 3. Synthesis, place and route, simulation and
equivalence use the team's tools, which are named, with their versions and
the step each runs, in `tools/README.rst`; every call to them is in `tools/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | datasheet and specification (`plan.rst`), ports and registers (`interface.rst`), integration notes, review findings, layout picture |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model, channel generator, case generator, lock range |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases, latency bench, integration trial top, bad inputs of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, decap, ECO, metal fill and view settings and scripts |
| `scripts/` | own checks, view scripts, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `views/` | committed LEF and Liberty views |
| `runs/` | run table and run records |
| `tools/` | synthesis script, tool layer of the Makefile, tool notes |
