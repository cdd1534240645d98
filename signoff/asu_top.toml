include = "signoff/asu_top.limits.toml"
design = "designs/asu_top.json"

[files]
synth = "build/asu_top/synth.v"
odb = "build/asu_top/final.odb"
gds = "build/asu_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asu_top.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan ports: a tenth of the cycle in func, where they are idle, half in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0889]
output_ns = [0.0, 0.0889]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Functional ports in shift keep their func budgets, APB its 40% of the cycle
[[timing.port]]
name = "setup_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "launch_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "read_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "retire_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "sp*"
modes = ["shift"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "asu_bank"
lef = "build/asu_bank/asu_bank.lef"
gds = "build/asu_bank/final.gds"
lib = { slow = "build/asu_bank/asu_bank_ss.lib", typical = "build/asu_bank/asu_bank_tt.lib", fast = "build/asu_bank/asu_bank_ff.lib" }
