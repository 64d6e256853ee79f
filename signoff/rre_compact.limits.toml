# Unzha-RRE compact derivative sign-off limits, from the specification
# Release 1.5's function with the ERASED flag in its RTL, with the low-power
# build's gating and spare cells, at 118 MHz in a smaller outline of its own

kind = "block"
kit  = "ihp-sg13g2"
cells = 49000                  # ceiling: twice the 24,428 cells of the four-tap netlist

[limits]
ir_drop_pct = 3                # per rail, sustained replay workload

[routing]
top_layer        = "Metal5"    # TopMetal2 belongs to the top
top_supply_layer = "TopMetal1"

# Clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["core_clk", "ring_clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

# Port budgets, functional mode
[[timing.port]]
name     = ["cap_*"]
modes    = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name     = ["out_ready"]
modes    = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = ["seq_*"]
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port budgets, scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load, every port and mode
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: the longest pass of any bench run
[[goal]]
figure = "bench_max_pass_cycles"
max    = 4200

# A smaller outline of its own: at most 75% of release 1.2's 2.1334 mm2 die,
# about 71% starting utilization with the macros and scan flops counted
[[goal]]
figure = "die_area_um2"
max    = 1600000

# Every later pass framed as pass 1, in every bench run
[[goal]]
figure = "bench_max_framing_shifts"
max    = 0

# Power of the sustained replay workload at the typical corner, at 8.47 ns:
# at most 21.5 mW, 15% under release 1.2's 25.26 mW
[[goal]]
figure = "power_mw"
max    = 21.5
