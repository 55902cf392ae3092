include = "signoff/wcu.limits.toml"
design = "design.json"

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
