include = "signoff/vlsu_bank.limits.toml"
design = "designs/vlsu_bank.json"

[files]
synth = "build/vlsu_bank/synth/vlsu_bank.v"
odb = "build/vlsu_bank/route/final.odb"
gds = "build/vlsu_bank/final/vlsu_bank.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/vlsu_bank.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/vlsu_bank.scan.sdc"]

# The top takes 65% of the period on every path into or out of the bank, which keeps 35%
# between pin and register. The top drives through BUFx4 and each output sees about 20 um of
# wire and a BUFx4 input.
[[timing.port]]
name = "*"
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
