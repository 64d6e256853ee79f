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

## Release 1.0

Release 1.0 is commit 6ad3d78. One `make signoff` from a clean checkout of
that commit rebuilt the design from synthesis to GDS and the views, gave
SIGNOFF PASS, and every own script passed (run r14). The release run
`signoff run signoff/rre.toml --release` on that layout gave SIGNOFF PASS
with nothing open (run r15). The figures below come from r14 unless the
table names another run, and the run records are in `runs/`. The first
clean run of the same layout (r12) had failed the sign-off's rtl check on
array flops that it could not pair by name; they are listed as renamed in
the sign-off configuration, and the equivalence checker proves the final
netlist equal to the RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 31,000, at most 49,000 | 24,373 cells and 5 SRAMs after synthesis, 28,760 placed | r14 |
| Setup at 8.47 ns, slow corner, OCV | met | +0.984 ns after routing, extracted | r14 |
| Hold, slow and fast corners | met | +0.304 ns slow, +0.089 ns fast | r14 |
| Outline | 3:2 at 53% starting utilization, fixed at RTL freeze | die 1786.08 x 1194.48 um, core 1765.92 x 1171.80 um, 52.98% | r06, r14 |
| Pass length | at most 4,200 cycles | 4,143 cycles, longest bench run | r14 |
| Adaptation latency, RTL and gate level | at most 10 cycles | 9 on sample slots, 10 on skip slots, in RTL and in the final netlist | r14 |
| Loop accumulate | one cycle | slack of phase loop +1.347 ns, canceller +1.142, equalizer +1.177, t0 +1.525 | r14 |
| Static IR drop | 3% per rail, workload | 0.045% VDD, 0.041% VSS, fed over the TopMetal1 pins | r14 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid Metal1, Metal5, TopMetal1, no TopMetal2 | r14 |
| Clocks | built trees | core_clk skew 0.111 ns, SRAM branch 0.60 ns early, slew 57.9 ps | r14 |
| DRC, LVS, antennas | clean | 0 markers with every rule, LVS clean, 0 antenna violations | r14 |
| Power | reported | 24.4 mW on the workload, typical corner | r14 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | r14 |
| Coverage | 90% of lines and branches | 99.5% of lines, 97.6% of branches | r14 |
| Timing loop lock range | stated in the datasheet | -1/286 to +1/286 at the reset TIMING 0x0021 | r10 |
| Decoupling | in the free rows | 64,025 decap cells, 2.19 nF | r11, r14 |

The latency is measured as the datasheet defines it (section 2.4). At the
interpolator phases that give a new sample no weight, the first accumulator
that the sample changes comes up to 11 cycles after its slot
(runs/r02_latency_canceller.rst). The block has one level, so flat timing
across a hierarchy does not apply.

### Closed and open

Closed in this release: the lock range and reset gains of the timing loop
(r10), decap cells in the free rows (r11), the review of the neighbor
read-ahead and of the new gains (design review V1 to V7), the hand-off views
with their check, the integration notes, and one clean `make signoff`.

Open, each with its figure:

- The kit's density rules are not met. Metal2 to Metal5 lie at 6 to 19%
  against 35% with 8 failing windows each, and TopMetal1 at 8.6% against 25%,
  because the block has no metal fill (r13). The sign-off command does not
  check density.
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
- The sign-off's rtl check pairs 1,347 array flops only through the renamed
  list, so 229 of its 7,284 compare points rest on random cycles, and 12
  detector bits never changed in them (r12). The equivalence checker's
  proof covers every register.
- The record output registers are not placed in rows along the record pins,
  as first planned. Their read paths keep over 0.98 ns of slack.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, synthesis, the layout flow through detailed placement with its checks
(`make layout-check`, and `make layout-check-bad`, which must see the check
fail on bad inputs), the equivalence of the placed scan netlist to the RTL,
`signoff run --early` on the placed DEF and `scripts/measure_latency`.

`make signoff` rebuilds everything from a clean checkout: synthesis, the
layout to GDS (`make final`), the views (`make views`), the whole sign-off
run and the project's own scripts (`make own-checks`: scan shift through
every chain, four-state on the RTL and the netlist, latency on the RTL and
the final netlist, loop slack, clock report at both corners, pin map,
TopMetal2, decap capacitance and the view check). It takes about 30 minutes,
most of it in the sign-off command's DRC. The build folder `build/` should be
a link to a folder outside the checkout, such as one under `/var/cache`.
Single steps are `make synth`, `make place`, `make final`, `make views`,
`make eq`, `make early`, `make bench`, `make own-checks` and
`make layout-image`. The checks that must fail on bad inputs are
`make layout-check-bad`, `make views-check-bad` and `make pin-map-bad`.
`python3 model/gen_cases.py` regenerates the test cases in `tests/cases`
from the reference model, and `python3 model/lock_range.py` measures the
timing loop's lock range.

## Views

`make views` writes the hand-off views of the final layout into
`build/views/`. The LEF and the two Liberty files are also kept in `views/`,
and the sign-off run compares them with each new build.

| File | View |
|---|---|
| `rre.gds` | merged layout with the five SRAMs |
| `rre.lef` | abstract: pins with antenna figures, TopMetal1 supply straps, obstructions on Metal1 to TopMetal1 |
| `rre_slow.lib`, `rre_fast.lib` | timing models, slow (1.08 V, 125 C, max RC) and fast (1.32 V, -40 C, min RC), `func` mode |
| `rre.v`, `rre_pg.v` | final netlist, without and with supply ports |
| `rre_slow.spef`, `rre_fast.spef` | parasitics at maximum and minimum RC |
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
| `tests/` | generated cases, latency bench, bad inputs of the own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, decap, ECO and view settings and scripts |
| `scripts/` | own checks, view scripts, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `views/` | committed LEF and Liberty views |
| `runs/` | run table and run records |
| `tools/` | synthesis script, tool layer of the Makefile, tool notes |
