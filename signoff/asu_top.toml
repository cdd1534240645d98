include = "signoff/asu_top.limits.toml"
design = "designs/asu_top.json"

[files]
synth = "build/asu_top/synth.v"
odb = "build/asu_top/final.odb"
gds = "build/asu_top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]
