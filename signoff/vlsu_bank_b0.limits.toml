# Grotto-VLSU bank partition (vlsu_bank), revision B0
kind = "block"
kit = "asap7"

# planned 26,000 cells a bank; ceiling twice that
cells = 52000

[timing]
max_slew_ns = 0.120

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

[limits]
# 3% per rail shared between levels: 1.0% in the bank, 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

# Outline at RTL freeze: 6,855 um2 of standard cells, 89 um2 of taps and 1,873 um2 of SRAM
# at 56% utilization need a core of about 15,740 um2, a die of about 16,900 um2 with its
# margins and grid. The ceiling keeps the partition to that outline.
[[goal]]
figure = "die_area_um2"
max = 17200
