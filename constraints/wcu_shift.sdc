# wcu scan shift mode (ps, fF)

# Clocks
# The tester drives both clock ports at 100 MHz with aligned rising edges.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The fakeram macros have a typical view only, so they carry twice the
# standard-cell derate at the slow and fast corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39}]

# Scan enable stays high for the whole shift, which selects SI at every scan
# flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports fd_*]

# Port budgets
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival clk]
set reg_clock [at_mean_arrival clk_reg]

# Scan chains
set_input_delay {*}$core_clock -max 4000 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# Functional ports at the tester's budget
set core_inputs [get_ports -filter "direction == input" {rd0_* rd1_* cm_* fd_*}]
set core_outputs [get_ports -filter "direction == output" {rd0_* rd1_* cm_* fd_*}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set axi_inputs [get_ports -filter "direction == input" s_axil_*]
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$reg_clock -max 4000 $axi_inputs
set_input_delay {*}$reg_clock -min 0 $axi_inputs
set_output_delay {*}$reg_clock -max 4000 $axi_outputs
set_output_delay {*}$reg_clock -min 0 $axi_outputs

# Asynchronous inputs
# rst_n is synchronized on assertion and release inside, so it has no phase
# relation to clk. We keep one shift period as a bound to the first stage.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# pwr_fail enters through a two-flop synchronizer on clk, with the same bound.
set_max_delay -ignore_clock_latency 10000 -from [get_ports pwr_fail]
# rst_reg_n is synchronized like rst_n, on clk_reg.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_reg_n]
# The three asynchronous inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_n rst_reg_n pwr_fail}]
