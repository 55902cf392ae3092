# wcu port slacks at SS: the block's own timing against its Liberty view at a top level
#
# ACCEPTANCE_SIDE=block reads the routed database with its SPEF and hand-off
# SDC, and writes each budgeted port's setup slack with its budget and the
# clock arrival the budget counts from, and a top-level netlist.
# ACCEPTANCE_SIDE=top times that netlist around the Liberty view as a chip
# owner would, and compares the port slacks.
#
# write_timing_model sets the SDC's timing derates aside, so the view holds
# underated delays, and its setup margins fold the data delay and the capture
# clock latency into one number that no derate at the top can split again.
# Both sides are therefore timed without the derates. The chip applies its own.

# The scan ports have no port buffer. Their nets run some 100 um from the
# port to the chain's end flop, and the view holds such a net as a lumped pin
# capacitance on an input, and on an output as an arc that follows the load
# through the driver's table only. The wire's resistance is lost, which moves
# their slacks by up to 12 ps, so they are held to 20 ps.
set work $::env(ACCEPTANCE_WORK)
set tolerance 10.0
set scan_tolerance 20.0
file mkdir $work
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}

# A port without a timed path reads an infinite slack
proc port_slack {port} {
  set slack [get_property $port slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return $slack
}

if {$::env(ACCEPTANCE_SIDE) eq "block"} {
  foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FINAL_ODB)
  read_spef $::env(CORNER_SPEF)
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  unset_timing_derate
  report_worst_slack -max

  # Port budgets
  # write_sdc puts each port's budget on a line of its own. A budget line in
  # any other form stops the check rather than drop the port.
  set stream [open $::env(FUNC_SDC)]
  set budgets {}
  while {[gets $stream line] >= 0} {
    if {![regexp {^set_(input|output)_delay\s} $line] || [regexp {\s-min\s} $line]} {
      continue
    }
    set pattern {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -max -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$}
    if {![regexp $pattern $line -> direction budget clock reference port]} {
      error "acceptance timing: budget not understood in $::env(FUNC_SDC): $line"
    }
    dict set budgets $port [list $direction $clock $budget $reference]
  }
  close $stream
  if {[dict size $budgets] == 0} {
    error "acceptance timing: no port budgets in $::env(FUNC_SDC)"
  }

  # A port with nothing on its net inside the block reads a slack of 0 minus
  # its arrival, since no required time reaches it, so it counts as a port
  # without a timed path.
  set connected {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    dict set connected [$bterm getName] [expr {$net ne "NULL" && [llength [$net getITerms]] > 0}]
  }

  # Budgets of both directions count from the reference pin's late arrival
  set stream [open $work/block_slack.txt w]
  dict for {port budget} $budgets {
    lassign $budget direction clock value reference
    set arrival 0.0
    if {$reference ne ""} {
      set arrival [get_property [get_pins $reference] arrival_max_rise]
    }
    set slack [expr {[dict get $connected $port] ? [port_slack [get_ports $port]] : "none"}]
    puts $stream [list $port $direction $clock $value $arrival $slack]
  }
  close $stream

  # Top-level netlist: every port of the block on a port of the same name
  set directions {}
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set base $name
    regexp {^(.*)\[(\d+)\]$} $name - base bit
    dict set directions $base [string tolower [$bterm getIoType]]
    if {$base ne $name} {
      dict lappend bits $base $bit
    }
  }
  set stream [open $work/top.v w]
  puts $stream "module top ([join [dict keys $directions] {, }]);"
  dict for {base direction} $directions {
    set range ""
    if {[dict exists $bits $base]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $base]]:[tcl::mathfunc::min {*}[dict get $bits $base]]\] "
    }
    puts $stream "  $direction $range$base;"
  }
  puts $stream "  wcu u_wcu ([join [lmap base [dict keys $directions] {expr {".$base\($base\)"}}] {, }]);"
  puts $stream "endmodule"
  close $stream
  puts "acceptance timing: block side written, [dict size $budgets] budgeted ports"
  exit 0
}

# Top level
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_liberty $::env(TIMING_VIEW)
read_verilog $work/top.v
link_design top

set ports {}
set stream [open $work/block_slack.txt]
while {[gets $stream line] >= 0} {
  dict set ports [lindex $line 0] [lrange $line 1 end]
}
close $stream

# The view's arcs count from its clock pins and carry the block's own clock
# tree, so the clocks are propagated. On an ideal clock OpenSTA takes the
# view's clock tree path delays off its checks and clock-to-output arcs.
create_clock -name clk -period 1250 [get_ports clk]
create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 2 [get_ports clk_reg]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 35 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports fd_*]

# Port budgets
# A budget in the hand-off SDC counts from the block's clock arrival at its
# reference register, which the integration notes give for each clock. At the
# block's clock pin an input budget becomes a later input delay by that
# arrival, and an output budget a shorter output delay.
dict for {name port} $ports {
  lassign $port direction clock budget arrival
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max [expr {$budget + $arrival}] [get_ports $name]
  } else {
    set_output_delay -clock $clock -max [expr {$budget - $arrival}] [get_ports $name]
  }
}

report_worst_slack -max
set worst {other {0.0 none} scan {0.0 none}}
set compared 0
set untimed {}
set unmatched {}
set outside {}
dict for {name port} $ports {
  set own [lindex $port end]
  set top [port_slack [get_ports $name]]
  if {$top eq "none" && $own eq "none"} {
    lappend untimed $name
    continue
  }
  if {$top eq "none" || $own eq "none"} {
    lappend unmatched "$name (block $own, top $top)"
    continue
  }
  incr compared
  set group [expr {[string match scan_* $name] ? "scan" : "other"}]
  set gap [expr {abs($top - $own)}]
  set text "$name (block [format %.1f $own] ps, top [format %.1f $top] ps)"
  if {$gap > ($group eq "scan" ? $scan_tolerance : $tolerance)} {
    lappend outside $text
  }
  if {$gap >= [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $gap $text]
  }
}
set unbudgeted {}
foreach port [get_ports *] {
  if {![dict exists $ports [get_full_name $port]]} {
    lappend unbudgeted [get_full_name $port]
  }
}

lassign [dict get $worst other] gap text
lassign [dict get $worst scan] scan_gap scan_text
puts "acceptance timing: $compared of [dict size $ports] budgeted ports compared, largest difference\
  [format %.1f $gap] ps at $text, on the scan ports [format %.1f $scan_gap] ps at $scan_text"
puts "acceptance timing: no timed path on either side: [llength $untimed] ports, $untimed"
puts "acceptance timing: no budget, not compared: $unbudgeted"
if {[llength $unmatched] > 0} {
  puts "acceptance timing: timed on one side only: [llength $unmatched] ports, [lrange $unmatched 0 9]"
}
if {[llength $outside] > 0} {
  puts "acceptance timing: outside the tolerance: [llength $outside] ports, [lrange $outside 0 9]"
}
set limits "tolerance [format %.0f $tolerance] ps, [format %.0f $scan_tolerance] ps on the scan ports"
if {$compared == 0 || [llength $unmatched] > 0 || [llength $outside] > 0} {
  puts "FAIL acceptance timing ($limits)"
  exit 1
}
puts "PASS acceptance timing ($limits)"
