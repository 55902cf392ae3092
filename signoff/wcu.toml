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

# AXI4-Lite bits that the register map does not use
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
         "s_axil_wstrb[2]", "s_axil_wstrb[3]",
         "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "registers are word aligned and at most 13 bits wide, so the byte offset, the upper data bits and their strobes are ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_fail"]
reason = "power-fail input from the supply monitor, asynchronous to clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta"]
modes = ["func"]
reason = "core reset from the chip's reset controller, synchronized to clk on assertion and release"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_register_reset.meta"]
modes = ["func"]
reason = "register reset from the chip's reset controller, synchronized to clk_reg on assertion and release"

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
