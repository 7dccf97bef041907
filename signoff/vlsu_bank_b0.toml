include = "signoff/vlsu_bank_b0.limits.toml"
design = "designs/vlsu_bank.json"

# B0 is an ECO on the routed A0 bank and keeps its RTL, so both netlists are proved against
# A0's synthesis.
[files]
synth = "build/vlsu_bank/synth/vlsu_bank.v"
odb = "build/vlsu_bank_b0/route/final.odb"
gds = "build/vlsu_bank_b0/final/vlsu_bank.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# The flow stitches the scan chains after synthesis, so the RTL and the synthesized netlist
# leave scan_out low and scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in placement, after synthesis"

# Each mode reads A0's constraints, then B0's hold uncertainty and transition limit.
[[mode]]
name = "func"
sdc = ["constraints/vlsu_bank.func.sdc", "constraints/vlsu_bank.b0.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/vlsu_bank.scan.sdc", "constraints/vlsu_bank.b0.sdc"]

# The top takes 65% of the period on every path into or out of the bank, which keeps 35%
# between pin and register. The top drives through BUFx4 and each output sees about 20 um of
# wire and a BUFx4 input.
[[timing.port]]
name = "*"
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The ECO may add buffers and delay cells, resize cells and move them, but the bank's logic,
# clock tree, ports, pins and outline stay as A0 left them. Flops, SRAMs and the power grid
# are held by the project's own frozen check, since every layer of the bank carries signals.
[frozen]
start = "build/vlsu_bank/route/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

# The routed A0 bank of run bank-a0-route-10 holds 45,628 standard cells with signal pins
# (7,650 scan flops, 131 clock gates, 8 tie cells and 37,839 others). Fillers, taps and the
# eight SRAMs are not counted. 4% of 45,628 is 1,825.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 1825
