# Grotto-VLSU bank partition (vlsu_bank), revision A0
kind = "block"
kit = "asap7"

# planned 26,000 cells a bank; ceiling twice that
cells = 52000

[timing]
max_slew_ns = 0.160

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

[limits]
# 3% per rail shared between levels: 1.0% in the bank, 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5
