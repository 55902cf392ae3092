# wcu functional mode (ps, fF)

# Clocks
create_clock -name clk -period 1250 [get_ports clk]

# The chip's clock generator divides clk by two and aligns the rising edges
# at our boundary, so clk_reg is timed as a synchronous child of clk.
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 2 [get_ports clk_reg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The fakeram macros have a typical view only, so they carry twice the
# standard-cell derate at the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]

# Scan enable is low in functional operation, and it is also the test enable
# of every clock gate.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports fd_*]

# Port budgets
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set reg_clock [at_mean_arrival clk_reg]

# Host read and commit ports
set host_inputs [get_ports -filter "direction == input" {rd0_* rd1_* cm_*}]
set host_outputs [get_ports -filter "direction == output" {rd0_* rd1_* cm_*}]
set_input_delay {*}$core_clock -max 500 $host_inputs
set_input_delay {*}$core_clock -min 0 $host_inputs
set_output_delay {*}$core_clock -max 500 $host_outputs
set_output_delay {*}$core_clock -min 0 $host_outputs

# Flush descriptors and completions
set flash_inputs [get_ports -filter "direction == input" fd_*]
set flash_outputs [get_ports -filter "direction == output" fd_*]
set_input_delay {*}$core_clock -max 680 $flash_inputs
set_input_delay {*}$core_clock -min 0 $flash_inputs
set_output_delay {*}$core_clock -max 680 $flash_outputs
set_output_delay {*}$core_clock -min 0 $flash_outputs

# AXI4-Lite registers
set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$reg_clock -max 1250 $axi_inputs
set_input_delay {*}$reg_clock -min 0 $axi_inputs
set_output_delay {*}$reg_clock -max 1250 $axi_outputs
set_output_delay {*}$reg_clock -min 0 $axi_outputs

# Scan ports carry no data in this mode. They get a half-cycle budget so that
# the chain ends stay timed and no endpoint is left open.
set_input_delay {*}$core_clock -max 625 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 625 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Asynchronous inputs
# rst_n is synchronized on assertion and release inside, so it has no phase
# relation to clk. We keep one core period as a bound to the first stage.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# pwr_fail comes from the supply monitor and enters through a two-flop
# synchronizer on clk, with the same bound as rst_n.
set_max_delay -ignore_clock_latency 1250 -from [get_ports pwr_fail]
# rst_reg_n is synchronized like rst_n, on clk_reg, and keeps one register
# clock period as its bound.
set_max_delay -ignore_clock_latency 2500 -from [get_ports rst_reg_n]
# The three asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n rst_reg_n pwr_fail}]
