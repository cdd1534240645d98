include = "signoff/asu_bank.limits.toml"
design = "designs/asu_bank.json"

[files]
synth = "build/asu_bank/synth.v"
odb = "build/asu_bank/final.odb"
gds = "build/asu_bank/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]
