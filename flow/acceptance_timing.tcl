# wcu port slacks at SS: the block's own timing against its Liberty view at a top level
#
# ACCEPTANCE_SIDE=block reads the routed database with its SPEF and hand-off
# SDC and writes each port's setup slack, the clocks' mean arrivals and a
# top-level netlist. ACCEPTANCE_SIDE=top times that netlist around the
# Liberty view as a chip owner would: ideal clocks at the pins, and each
# budget moved by the block's mean arrival, since the budgets count from it.

set work $::env(ACCEPTANCE_WORK)
set tolerance 10.0
set interfaces {rd0_ clk 500 rd1_ clk 500 cm_ clk 500 fd_ clk 680 s_axil_ clk_reg 1250}
file mkdir $work
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

proc port_slack {port} {
  set slack [get_property $port slack_max]
  return [expr {[string is double -strict $slack] ? $slack : "none"}]
}

proc budget_ports {} {
  set ports {}
  foreach {prefix clock budget} $::interfaces {
    foreach port [get_ports ${prefix}*] {
      lappend ports [get_full_name $port] $prefix $clock $budget
    }
  }
  return $ports
}

if {$::env(ACCEPTANCE_SIDE) eq "block"} {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FINAL_ODB)
  read_spef $::env(CORNER_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  if {[info commands mean_clock_arrival] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  report_worst_slack -max

  set stream [open $work/block_slack.txt w]
  foreach clock {clk clk_reg} {
    puts $stream "mean $clock [mean_clock_arrival $clock]"
  }
  foreach {name prefix clock budget} [budget_ports] {
    puts $stream "port $name [port_slack [get_ports $name]]"
  }
  close $stream

  # Top-level netlist: every port of the block on a port of the same name
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name - base bit]} {
      dict set buses $base direction $direction
      dict lappend buses $base bits $bit
    } else {
      dict set buses $name direction $direction
      dict set buses $name bits {}
    }
  }
  set stream [open $work/top.v w]
  puts $stream "module top ([join [dict keys $buses] {, }]);"
  dict for {base info} $buses {
    set bits [dict get $info bits]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $stream "  [dict get $info direction] $range$base;"
  }
  puts $stream "  wcu u_wcu ([join [lmap base [dict keys $buses] {expr {".$base\($base\)"}}] {, }]);"
  puts $stream "endmodule"
  close $stream
  puts "acceptance timing: block side written, [expr {[llength [budget_ports]] / 4}] ports"
  exit 0
}

# Top level
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_liberty $::env(TIMING_VIEW)
read_verilog $work/top.v
link_design top

set block_slack {}
set means {}
set stream [open $work/block_slack.txt]
while {[gets $stream line] >= 0} {
  lassign $line kind name value
  dict set [expr {$kind eq "mean" ? "means" : "block_slack"}] $name $value
}
close $stream

create_clock -name clk -period 1250 [get_ports clk]
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 2 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports fd_*]
foreach {name prefix clock budget} [budget_ports] {
  set port [get_ports $name]
  set mean [dict get $means $clock]
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $mean}] $port
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $mean}] $port
  }
}

report_worst_slack -max
set worst_gap 0.0
set worst_port ""
set compared 0
set unmatched {}
foreach {name prefix clock budget} [budget_ports] {
  set top [port_slack [get_ports $name]]
  set own [dict get $block_slack $name]
  if {$top eq "none" && $own eq "none"} {
    continue
  }
  if {$top eq "none" || $own eq "none"} {
    lappend unmatched "$name (block $own, top $top)"
    continue
  }
  incr compared
  set gap [expr {abs($top - $own)}]
  if {$gap > $worst_gap} {
    set worst_gap $gap
    set worst_port "$name (block [format %.1f $own] ps, top [format %.1f $top] ps)"
  }
}
puts "acceptance timing: $compared ports compared, means clk [format %.1f [dict get $means clk]] ps\
  and clk_reg [format %.1f [dict get $means clk_reg]] ps, largest difference [format %.1f $worst_gap] ps at $worst_port"
if {[llength $unmatched] > 0} {
  puts "acceptance timing: timed on one side only: [lrange $unmatched 0 4]"
}
if {$compared == 0 || [llength $unmatched] > 0 || $worst_gap > $tolerance} {
  puts "FAIL acceptance timing (tolerance [format %.0f $tolerance] ps)"
  exit 1
}
puts "PASS acceptance timing (tolerance [format %.0f $tolerance] ps)"
