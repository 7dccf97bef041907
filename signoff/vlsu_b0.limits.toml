# Grotto-VLSU top level (vlsu), revision B0
kind = "block"
kit = "asap7"

# planned 19,000 cells of the top's own; ceiling twice that
cells = 38000

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# sequencer, west edge
[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# register file, west edge
[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# vector cache banks, east edge
[[timing.port]]
name = "cache*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# AXI4-Lite, north edge, half the axi_clk period
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[limits]
# 3% per rail shared between levels: 2.0% at the top, 1.0% in each bank
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[goal]]
figure = "bench_gather64_issue_cycles"
max = 16

[[goal]]
figure = "bench_verdict_latency_max"
max = 6

[[goal]]
figure = "bench_retire64_cycles"
max = 8

# Outline at RTL freeze: four banks of about 130 x 130 um in one column with 10 um channels
# at most, and the top's strip beside them, about 189 x 549 um.
[[goal]]
figure = "die_area_um2"
max = 106000
