include = "signoff/vlsu.limits.toml"
design = "designs/vlsu.json"

[files]
synth = "build/vlsu/synth/vlsu.v"
odb = "build/vlsu/route/final.odb"
gds = "build/vlsu/final/vlsu.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[macro]]
name = "vlsu_bank"
lef = "build/vlsu_bank/views/vlsu_bank.lef"
gds = "build/vlsu_bank/final/vlsu_bank.gds"
lib = { slow = "build/vlsu_bank/views/vlsu_bank_ss.lib", fast = "build/vlsu_bank/views/vlsu_bank_ff.lib", typical = "build/vlsu_bank/views/vlsu_bank_tt.lib" }

# The axi_clk flops take a scan chain of their own, which a lock-up latch hands on to the
# clk flops of bank 0.
[[allow]]
what = "latch"
names = ["scan_lockup_axi_clk"]
reason = "lock-up latch between the axi_clk and clk segments of scan chain 7"

# The flow stitches the scan chains after synthesis, so the RTL and the synthesized netlist
# leave scan_out low and scan_in unread.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in placement, after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/vlsu.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/vlsu.scan.sdc"]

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
