# wcu clock trees, post-tree repair and clock reports

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message STA 1212
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(PLACED_ODB)

# Constraints
utl::redirectStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
  error "the SDC names objects that do not exist"
}

# Clock nets are estimated on M5, where the trunk starts, instead of the
# platform's 51 ohm/um mix.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORT_DIR)
file mkdir $reports

set padded 0
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst padding] ne "NULL"} {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
puts "padded instances: $padded"

# Trees
# The tree is built by flow/clock_tree.tcl from the sinks, and the new cells
# are legalized beside the registers.
source [file join [file dirname [info script]] clock_tree.tcl]
global_connect
detailed_placement
check_placement -verbose

# Latency by sink class
proc latency_summary {label pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend values $arrival
    }
  }
  if {[llength $values] == 0} {
    error "no clock arrival at $label"
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-22s %6d %8.1f %8.1f %8.1f" $label [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

proc sink_latency {file} {
  set flops {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops $pin
    }
  }
  set report [open $file w]
  puts $report [format "%-22s %6s %8s %8s %8s" sinks count min mean max]
  puts $report [latency_summary "clk flops" $flops]
  puts $report [latency_summary "clk clock gates" [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"]]
  puts $report [latency_summary "clk SRAM clock pins" [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "lib_pin_name == clk"]]
  puts $report [latency_summary "clk_reg flops" [all_registers -clock clk_reg -clock_pins]]
  close $report
  puts [exec cat $file]
}

# Tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup > $reports/cts_skew_built.rpt
report_clock_latency > $reports/cts_latency_built.rpt
sink_latency $reports/cts_sinks_built.rpt

# Register clock balance
# clk_reg has few sinks, so its tree comes out shorter than the core tree.
# Delay cells go in at its port, one at a time, until the mean arrivals at
# the registers agree within 15 ps, because the two clocks exchange timed
# paths. HB4xp67 takes the coarse steps and BUFx2 the last ones. The HB
# cells are on the don't-use list for repair, but insert_buffer takes them by
# name.
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set port_box [[lindex [[$block findBTerm clk_reg] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set added 0
while {1} {
  set gap [expr {[mean_latency clk] - [mean_latency clk_reg]}]
  puts [format "clk minus clk_reg mean latency: %.1f ps" $gap]
  if {$gap < 15 || $added >= 24} {
    break
  }
  set port_net [[[$block findBTerm clk_reg] getNet] getName]
  set cell [expr {$gap >= 60 ? "HB4xp67_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
  insert_buffer -buffer_cell $cell -net $port_net \
    -location [list $port_x [expr {double([$port_box yMax]) / $dbu + 1.0}]] \
    -buffer_name clk_reg_delay_$added
  foreach iterm [[[$block findBTerm clk_reg] getNet] getITerms] {
    [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
  }
  incr added
  estimate_parasitics -placement
}
puts "clk_reg delay buffers: $added"

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $reports/cts_setup_unrepaired.rpt

# Clock nets
# Every net from the clock ports down to the register and SRAM clock pins is
# typed CLOCK, so that the global router keeps the nets above the leaves on
# M6 and M7, and marked dont_touch, so that no repair buffers them. Nets made
# by the tree's own wire repair came out as signal nets before.
proc clock_network {} {
  set nets {}
  set queue {}
  foreach port {clk clk_reg} {
    lappend queue [[$::block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set passes [expr {([string match ICG* $master] && $pin eq "CLK") || \
        ([regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A")}]
      if {!$passes} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict keys $nets]
}

set clock_nets [clock_network]
foreach net $clock_nets {
  $net setSigType CLOCK
  $net setDoNotTouch 1
}
puts "clock nets typed CLOCK and dont_touch: [llength $clock_nets]"

# Repair
# As in placement, scan_en is free during repair so that the shift paths into
# SI get hold buffers too.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 5 -verbose
# The SRAM inputs need about 40 ps of hold delay each at the fast corner, so
# hold repair may need more than the default 20% of buffers.
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]

# Clock reports
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
sink_latency $reports/cts_sinks.rpt
report_clock_skew -setup
report_clock_latency

# Latency at the SRAM clock pins
# The late arrival is the slow corner's and the early one the fast corner's.
set report [open $reports/cts_sram_latency.rpt w]
puts $report [format "%-40s %10s %10s" macro late early]
foreach cell [get_cells -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      puts $report [format "%-40s %10.1f %10.1f" [get_full_name $cell] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
}
close $report
puts [exec cat $reports/cts_sram_latency.rpt]

# Timing
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $reports/cts_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end > $reports/cts_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $reports/cts_hold_slow.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

set holds 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr holds
  }
}
puts "hold buffers: $holds"
report_design_area

write_db $::env(CTS_ODB)
