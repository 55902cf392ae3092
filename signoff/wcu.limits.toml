# Washita-WCU, write-cache lookup and dump-order unit: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_2048x39 = 4.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "rd0_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rd1_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cm_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "fd_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_bank_requests_per_cycle"
min = 3.0

# Outline fixed at RTL freeze: 52% utilization of the frozen netlist's
# synthesized cells (8,517 um2) and the ten macros (18,010 um2) gives a core
# of 51,013 um2, which is a die of about 217.6 x 235.4 um. The bounds are
# 51.75% and 52.25% with the core inset by four sites and one row.
[[goal]]
figure = "die_area_um2"
min = 50990
max = 51480
