# Unzha-RRE long-window derivative sign-off limits, from the specification
# Release 1.6's function with records of 8,192 samples (1024x64) and a
# 1024x32 output record, at 118 MHz in an outline of its own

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

# Throughput: the longest pass (a retry's cycles to seq_done over its
# passes) of any bench run, a ceiling at the full window of 8,192 samples,
# the base's 4,200 cycles for 4,096 samples scaled with the window
[[goal]]
figure = "bench_max_pass_cycles"
max    = 8400

# Windows of at most 4,096 samples keep the base's 4,200 cycles a pass
# (FIGURE short_pass_cycles: the longest pass of the retries with such windows)
[[goal]]
figure = "bench_max_short_pass_cycles"
max    = 4200

# The bench replays a full window (FIGURE window_samples: the longest
# window of any retry)
[[goal]]
figure = "bench_max_window_samples"
min    = 8192

# An outline of its own by the base's rule, 3:2 at 53% starting utilization:
# 1,195,968 um2 of macros and about 419,000 um2 of cells with scan flops
# and spares give a die of about 3.13 mm2
[[goal]]
figure = "die_area_um2"
max    = 3150000

# Every later pass framed as pass 1, in every bench run
[[goal]]
figure = "bench_max_framing_shifts"
max    = 0

# Power of the sustained replay workload at the typical corner, at 8.47 ns:
# at most 21.5 mW, 15% under release 1.2's 25.26 mW
[[goal]]
figure = "power_mw"
max    = 21.5
