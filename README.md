# Unzha-RRE

Unzha-RRE is the read retry engine of an archival optical drive controller.
When a code row fails, it replays four captured reads (the target track, both
neighbor tracks and the adjacent layer) through a crosstalk canceller, timing
recovery, a 7-tap adaptive equalizer and a 6-state PRML detector, and streams
the detected bits with 3-bit reliabilities and erasure flags to the
product-code decoder. It is hardened as one flat IHP SG13G2 macro, `rre`, at
118 MHz (8.47 ns at the slow corner, 1.08 V, 125 C), with five single-port
SRAMs and a 20 MHz register ring.

![Placed layout](doc/layout.png)

The block is not signed off: no routed layout and no whole sign-off run exist
yet. The figures below are from commit a8323c8 (runs r01 to r06 in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 31,000, at most 62,000 | 24,336 cells and 5 SRAMs after synthesis | r01 |
| Setup at 8.47 ns, slow corner | met after routing | +0.100 ns after placement, ideal clocks, 5% derates and uncertainty | r06 |
| Setup and hold after the clock tree, both corners | met | not run | |
| Outline | 3:2 at 53% starting utilization | die 1786.08 x 1194.48 um (1.495), 52.98% | r06 |
| Pass length | at most 4,200 cycles | 4,128 cycles, longest bench run | bench |
| Adaptation latency, RTL | at most 10 cycles | 9 on sample slots, 10 on skip slots | r03 |
| Adaptation latency, gate level | at most 10 cycles | not run | |
| Loop accumulate | one cycle | one cycle by design; worst placed path into an accumulator +0.100 ns | r06 |
| Static IR drop | 3% per rail, workload | 3.95% on VSS, estimate at placement with default activity | r06 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid Metal1, Metal5, TopMetal1 | r06 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | r05 |
| Coverage | 90% of lines and branches | 99.5% of lines, 97.3% of branches | r05 |
| Equivalence | placed netlist equal to the RTL | equal, scan held off | r06 |

The latency is measured as the plan defines it (doc/plan.rst, section 2.4).
At the interpolator phases that give a new sample no weight, the first
accumulator that the sample changes comes up to 11 cycles after its slot;
runs/r02_latency_canceller.rst gives both figures. The offset runs at
1/64 and 1/128 lie beyond the timing loop's range and slip only a few times
a pass, so the worst case of 33 skips (about 4,170 cycles) is not reached by
any bench run.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, synthesis, the layout flow through detailed placement with its checks
(`make layout-check`, and `make layout-check-bad`, which must see the check
fail on bad inputs), the equivalence of the placed scan netlist to the RTL,
`signoff run --early` on the placed DEF and `scripts/measure_latency`. Single
steps are `make synth`, `make place`, `make eq`, `make early`, `make bench`
and `make layout-image`. `python3 model/gen_cases.py` regenerates the test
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
