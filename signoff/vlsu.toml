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
