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

RTL is frozen, with the outline of the table below (doc/plan.rst, section
12.2). A whole sign-off run on the GDS gave SIGNOFF PASS, and the project's
own scripts passed on the same layout (runs/r09_signoff_record.rst and
runs/r08_own_checks.rst). `make signoff` has not yet been run from a clean
checkout in one command. The figures are from commit e5ee3a0, runs r01 to
r09 in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 31,000, at most 62,000 | 24,336 cells and 5 SRAMs after synthesis, 28,598 placed | r01, r07 |
| Setup at 8.47 ns, slow corner, OCV | met | +1.012 ns after routing, extracted | r07 |
| Hold, slow and fast corners | met | +0.239 ns slow, +0.063 ns fast | r07 |
| Outline | 3:2 at 53% starting utilization | die 1786.08 x 1194.48 um, core 1765.92 x 1171.80 um, 52.98% | r06 |
| Pass length | at most 4,200 cycles | 4,143 cycles, longest bench run | r07 |
| Adaptation latency, RTL and gate level | at most 10 cycles | 9 on sample slots, 10 on skip slots, both | r03, r08 |
| Loop accumulate | one cycle | phase +1.180 ns, canceller +1.262, equalizer +1.090, t0 +1.380 | r08 |
| Static IR drop | 3% per rail, workload | 0.04%, fed over the TopMetal1 pins | r07 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid Metal1, Metal5, TopMetal1, no TopMetal2 | r07, r08 |
| Clocks | built trees | core_clk skew 0.160 ns, SRAM branch 0.55 ns early, slew 54.6 ps | r07, r08 |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna violations | r07 |
| Power | reported | 24.5 mW on the workload, typical corner | r07 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | r05 |
| Coverage | 90% of lines and branches | 99.5% of lines, 97.3% of branches | r05 |

The latency is measured as the plan defines it (section 2.4). At the
interpolator phases that give a new sample no weight, the first
accumulator that the sample changes comes up to 11 cycles after its slot;
runs/r02_latency_canceller.rst gives both figures. The offset runs at
1/64 and 1/128 lie beyond the timing loop's range and slip only a few times
a pass, so the worst case of 33 skips (about 4,170 cycles) is not reached by
any bench run. The timing loop locks only on small offsets (the nominal
case has 1/2000). The block has one level, so flat timing across a
hierarchy does not apply.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, synthesis, the layout flow through detailed placement with its checks
(`make layout-check`, and `make layout-check-bad`, which must see the check
fail on bad inputs), the equivalence of the placed scan netlist to the RTL,
`signoff run --early` on the placed DEF and `scripts/measure_latency`. Single
steps are `make synth`, `make place`, `make final` (to GDS), `make eq`,
`make early`, `make bench`, `make own-checks` and `make layout-image`.
`make signoff` rebuilds from synthesis to GDS, runs the whole sign-off and
the project's own scripts (scan shift, four-state, latency on RTL and
netlist, loop slack, clock report, TopMetal2), and takes over an hour. `python3 model/gen_cases.py` regenerates the test
cases in `tests/cases` from the reference model.

## Tools

The project needs the installed sign-off command `signoff`, which judges the
design against the limits in `signoff/rre.limits.toml`; only its SIGNOFF PASS
counts as signed off. It also needs the IHP SG13G2 kit under `$PDK_ROOT`,
OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD, Yosys, Verilator and
Python 3. Synthesis, place and route, simulation and equivalence use the
team's tools, which are named, with their versions and the step each runs,
in `tools/README.rst`; every call to them is in `tools/`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | datasheet and specification (`plan.rst`), ports and registers (`interface.rst`), review findings (`design_review.rst`), layout picture |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-exact reference model, channel generator, case generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | generated cases, latency bench, bad inputs of the layout check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan and placement settings and scripts |
| `scripts/` | latency measurement, layout check, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table and run records |
| `tools/` | synthesis script, tool layer of the Makefile, tool notes |
