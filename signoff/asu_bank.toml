include = "signoff/asu_bank.limits.toml"
design = "designs/asu_bank.json"

[files]
synth = "build/asu_bank/synth.v"
odb = "build/asu_bank/final.odb"
gds = "build/asu_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/asu_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/asu_bank.sdc"]

# Partition port budgets: 60% of the cycle outside, and inputs held 25 ps
# after the clock by the hub's launching flops
[[timing.port]]
name = "wq_*"
modes = ["func"]
input_ns = [0.025, 0.5333]

[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.025, 0.5333]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.025, 0.5333]

[[timing.port]]
name = "rt_*"
modes = ["func"]
output_ns = [0.0, 0.5333]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Bus ports in shift keep 60% of the shift cycle
[[timing.port]]
name = "wq_*"
modes = ["shift"]
input_ns = [0.025, 3.0]

[[timing.port]]
name = "rq_*"
modes = ["shift"]
input_ns = [0.025, 3.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.025, 3.0]

[[timing.port]]
name = "rt_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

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


# Scan chains are stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains by location after placement"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

# Bank bench
# Run the bank's own bench too, because rt_valid in the bank's reset does not
# show at the ports of asu_top.
[[extra_bench]]
top = "asu_bank_tb"
files = ["tb/asu_bank_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
