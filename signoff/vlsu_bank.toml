include = "signoff/vlsu_bank.limits.toml"
design = "designs/vlsu_bank.json"

[files]
synth = "build/vlsu_bank/synth/vlsu_bank.v"
odb = "build/vlsu_bank/route/final.odb"
gds = "build/vlsu_bank/final/vlsu_bank.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]
