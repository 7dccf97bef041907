include = "signoff/vlsu_b0.limits.toml"
design = "designs/vlsu.json"

# axi_clk is clk divided by two outside the block and rises with it, so the two clocks are
# timed together as one domain.
related_clocks = [["clk", "axi_clk"]]

# B0 is an ECO on the routed A0 top and keeps its RTL, so both netlists are proved against
# A0's synthesis.
[files]
synth = "build/vlsu/synth/vlsu.v"
odb = "build/vlsu_b0/route/final.odb"
gds = "build/vlsu_b0/final/vlsu.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

# The B0 bank keeps A0's abstract, and the top is timed with its B0 views. Its own B0 run
# must pass first.
[[macro]]
name = "vlsu_bank"
lef = "build/vlsu_bank_b0/views/vlsu_bank.lef"
gds = "build/vlsu_bank_b0/final/vlsu_bank.gds"
lib = { slow = "build/vlsu_bank_b0/views/vlsu_bank_ss.lib", fast = "build/vlsu_bank_b0/views/vlsu_bank_ff.lib", typical = "build/vlsu_bank_b0/views/vlsu_bank_tt.lib" }
report = "build/signoff/vlsu_bank_b0/report.json"

# The axi_clk flops end scan chain 7, behind a lock-up latch on clk that takes the chain over
# from the clk flops of bank 3.
[[allow]]
what = "latch"
names = ["scan_lockup_clk"]
reason = "lock-up latch between the clk and axi_clk segments of scan chain 7"

# Each cache port's line address carries its bank's number in bits 7:6. The AXI4-Lite
# responses are OKAY or SLVERR, whose bit 0 is 0. No register has a 1 in these read-data
# bits: ID reads 0x564C5355, and the other registers are at most 16 bits wide.
[[allow]]
what = "constant_output"
names = ["cache0_req_addr[6]", "cache0_req_addr[7]", "cache1_req_addr[6]",
  "cache1_req_addr[7]", "cache2_req_addr[6]", "cache2_req_addr[7]", "cache3_req_addr[6]",
  "cache3_req_addr[7]", "s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rdata[16]",
  "s_axi_rdata[17]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[23]",
  "s_axi_rdata[24]", "s_axi_rdata[27]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "fixed by the interface: bank number in the line address, OKAY or SLVERR responses, zero register bits"

# Only CTRL.ENABLE and the three ERR_STATUS bits are written, so write data above bit 2 is
# ignored.
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]",
  "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]",
  "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
  "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
  "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
  "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
  "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
  "s_axi_wdata[31]"]
reason = "no register has a writable bit above bit 2"

# Resets of both domains, each into its own two-flop synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets, synchronized in u_core_reset and u_axi_reset"

# The RTL chains the banks from scan_in to scan_out. In placement the top's own flops are
# stitched in between the scan_out pins of bank 3 and the scan_out ports, so only those ports
# are driven otherwise than in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's scan flops are stitched in placement between bank 3 and scan_out, after synthesis"

# Each mode reads A0's constraints, then B0's hold uncertainty and transition limit.
[[mode]]
name = "func"
sdc = ["constraints/vlsu.func.sdc", "constraints/vlsu.b0.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/vlsu.scan.sdc", "constraints/vlsu.b0.sdc"]

# Scan ports carry no data in the functional mode and keep a quarter of the period outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

# In shift the tester gets half the period on every port.
[[timing.port]]
name = "*"
modes = ["scan"]
input_pct = [0, 50]
output_pct = [0, 50]

# Neighbouring blocks drive through BUFx4, and each output sees about 20 um of wire and a
# BUFx4 input.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The ECO may add buffers and delay cells, resize cells and move them, but the top's logic,
# clock tree, ports, pins and outline stay as A0 left them. So do M8 and M9 with the vias
# into and between them, which carry only power. Flops, SRAMs, the bank copies and the rest
# of the power grid are held by the project's own frozen check.
[frozen]
start = "build/vlsu/route/final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# The routed A0 top of run top-a0-route-8 holds 65,565 standard cells with signal pins
# (12,676 flops and one latch, 188 clock gates, 539 tie cells and 52,161 others). Fillers,
# taps, the eight SRAMs and the four bank copies are not counted. 4% of 65,565 is 2,622.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_resized + cells_moved"
max = 2622
