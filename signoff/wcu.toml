include = "signoff/wcu.limits.toml"
design = "design.json"
# About 80,000 instances after the tree and repair, so every tool gets three
# times its usual time.
patience = 3

[files]
synth = "build/wcu/synth.v"
odb = "build/wcu/final.odb"
gds = "build/wcu/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

[[mode]]
name = "func"
sdc = ["constraints/wcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wcu_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["pwr_fail"]
reason = "power-fail input from the supply monitor, asynchronous to clk"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Ports that the specification gives no budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "fd_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
