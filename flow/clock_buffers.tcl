# Clock buffer table: delay and slew of each tree cell into N flop clock pins
#
# Each load is N SDFHx1 clock pins with 0.46 fF of wire for each pin (a
# cluster of 24 pins in a 15 um square has about 55 um of leaf wire). The
# input slew is 40 ps. One corner a session: TABLE_CORNER names it and
# TABLE_LIBS gives its Liberty files.

set corner $::env(TABLE_CORNER)
set cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  ICGx2_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set loads {8 16 24 32 48}
set wire_per_pin 0.46

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TABLE_LIBS) {
  read_liberty $lib
}

# Netlist
set netlist [file join $::env(TABLE_DIR) clock_buffers.v]
file mkdir $::env(TABLE_DIR)
set file [open $netlist w]
puts $file "module clock_buffers (input clk, input enable, input data, input test);"
set case 0
foreach cell $cells {
  foreach load $loads {
    puts $file "  wire out_$case;"
    if {[string match ICG* $cell]} {
      puts $file "  $cell driver_$case (.CLK(clk), .ENA(enable), .SE(test), .GCLK(out_$case));"
    } else {
      puts $file "  $cell driver_$case (.A(clk), .Y(out_$case));"
    }
    for {set pin 0} {$pin < $load} {incr pin} {
      puts $file "  SDFHx1_ASAP7_75t_L sink_${case}_$pin (.CLK(out_$case), .D(data), .SI(data), .SE(test), .QN());"
    }
    incr case
  }
}
puts $file "endmodule"
close $file

read_verilog $netlist
link_design clock_buffers
create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_transition 40 [get_ports clk]
set_case_analysis 0 [get_ports test]
set case 0
foreach cell $cells {
  foreach load $loads {
    set_load [expr {$load * $wire_per_pin}] [get_nets out_$case]
    incr case
  }
}
report_worst_slack -max > /dev/null

puts [format "%-4s %-22s %5s %10s %10s" corner cell pins "delay ps" "slew ps"]
set case 0
foreach cell $cells {
  foreach load $loads {
    set pin [get_pins sink_${case}_0/CLK]
    puts [format "%-4s %-22s %5d %10.1f %10.1f" $corner $cell $load \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
    incr case
  }
}
