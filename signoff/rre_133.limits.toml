# Unzha-RRE 133 MHz grade sign-off limits, from the specification
# Release 1.2's function in release 1.2's outline and pin map, at 7.5 ns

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
period_ns      = 7.5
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

# Port budgets, functional mode, as shares of the core_clk period
[[timing.port]]
name      = ["cap_*"]
modes     = ["func"]
input_pct = [0.0, 65.0]

[[timing.port]]
name      = ["out_ready"]
modes     = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name       = ["out_*"]
modes      = ["func"]
output_pct = [0.0, 45.0]

[[timing.port]]
name       = ["seq_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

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

# Every later pass framed as pass 1, in every bench run
[[goal]]
figure = "bench_max_framing_shifts"
max    = 0

# Release 1.2's outline: die 1786.08 x 1194.48 um
[[goal]]
figure = "die_area_um2"
min    = 2132400
max    = 2134500
