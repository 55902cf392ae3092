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
# The SRAM clock pins stay on clk. The tree builder groups them with the
# clock gates and pads them with delay buffers to the flop latency.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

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

# Timing pin of a database pin
proc sta_pin {iterm} {
  set inst [$iterm getInst]
  if {![dict exists $::sta_cells $inst]} {
    set ::sta_cells [dict create]
    foreach cell [get_cells *] {
      dict set ::sta_cells [sta::sta_to_db_inst $cell] $cell
    }
  }
  return [get_pins -of_objects [dict get $::sta_cells $inst] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
}
set sta_cells [dict create]

# Request registers on the SRAM leaf
# Each SRAM gets a leaf buffer of its own, two levels above the leaf driver
# that clocked it, and that buffer clocks the SRAM and its ungated request
# registers. The pair then sees no skew. The leaf balance below keeps these
# leaves 40 ps ahead of the others, so that the SRAM's 50 ps input hold
# against the write data registers is met by the clock and not by a chain of
# delay cells on every data pin.
proc gated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  error "clock path deeper than 32 cells at [$net getName]"
}

# Registers behind an input pin, through logic but not through a register
proc source_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 8} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    return [list $inst]
  }
  set registers {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend registers {*}[source_registers $input [expr {$depth + 1}]]
    }
  }
  return [lsort -unique $registers]
}

# Only registers within 25 um of the SRAM clock pin join its leaf. Far ones
# stretched the leaf net to 300 ps edges at TT, so they stay on their own
# leaves, and hold repair pads their paths into the SRAM instead.
set sram_leaf_reach 25

# The registers move first and the buffers go in once the estimate has seen
# the moves, because insert_buffer stops on parasitics that are out of date.
set moved 0
set sram_leaves {}
foreach macro_inst [$block getInsts] {
  if {![string match fakeram* [[$macro_inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$macro_inst findITerm clk]
  set leaf [$clock_pin getNet]
  set registers {}
  foreach iterm [$macro_inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      lappend registers {*}[source_registers $iterm 0]
    }
  }
  set loads [list $clock_pin]
  set pin_box [$clock_pin getBBox]
  foreach inst [lsort -unique $registers] {
    set clock [$inst findITerm CLK]
    if {[gated [$clock getNet]] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin]) > $sram_leaf_reach * $dbu} {
      continue
    }
    if {[$clock getNet] ne $leaf} {
      $clock connect $leaf
      incr moved
    }
    lappend loads $clock
  }
  lappend sram_leaves $loads
}
estimate_parasitics -placement

# The buffer goes at the SRAM clock pin, since the pin is the largest load and
# a wire to it from the registers' centre added over 100 ps.
foreach loads $sram_leaves {
  set box [[lindex $loads 0] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  # Two levels up, so that the balance can reach its early target by adding
  # delay
  set leaf [[lindex $loads 0] getNet]
  set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  set upper [$parent getFirstOutput]
  if {$upper ne "NULL" && [[$upper getInst] findITerm A] ne "NULL"} {
    set parent [[[$upper getInst] findITerm A] getNet]
  }
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [lmap iterm $loads {sta_pin $iterm}] \
    -location $location -buffer_name sram_leaf
  set sram_net [[lindex $loads 0] getNet]
  $sram_net setSigType CLOCK
  [[[$sram_net getFirstOutput] getInst] findITerm A] connect $parent
}
estimate_parasitics -placement
puts "request registers moved to an SRAM leaf: $moved"
estimate_parasitics -placement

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

# Leaf balance
# The tree builder balances the branches behind clock gates only coarsely,
# and leaves their means up to 100 ps apart at the slow corner. Each leaf
# driver whose sinks arrive early gets delay cells on its input until its
# mean is within 15 ps of the leaf at the 90th percentile. The register
# clock's leaves are balanced here too, after the coarse steps at its port.

proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      set master [[$iterm getInst] getMaster]
      set name [[$iterm getMTerm] getName]
      if {($name eq "CLK" && ![string match ICG* [$master getName]]) || ($name eq "clk" && [string match fakeram* [$master getName]])} {
        lappend pins [sta_pin $iterm]
      }
    }
  }
  return $pins
}

proc leaf_drivers {} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins [sink_pins $net]
    set driver [$net getFirstOutput]
    if {[llength $pins] == 0 || $driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      continue
    }
    set early 0
    foreach iterm [$net getITerms] {
      if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
        set early 40
      }
    }
    lappend leaves [list $input $pins $early]
  }
  return $leaves
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Delays at the slow corner as seen at the next clock pin, slew included
set delay_cells {{HB4xp67_ASAP7_75t_L 80} {HB3xp67_ASAP7_75t_L 62} {HB2xp67_ASAP7_75t_L 45} {BUFx2_ASAP7_75t_L 27}}
set padding 0
for {set pass 0} {$pass < 4} {incr pass} {
  set leaves [leaf_drivers]
  set means {}
  set flop_means {}
  foreach leaf $leaves {
    set mean [mean_arrival [lindex $leaf 1]]
    lappend means $mean
    if {[lindex $leaf 2] == 0} {
      lappend flop_means $mean
    }
  }
  set sorted [lsort -real $flop_means]
  set target [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
  puts [format "leaf means, pass %d: %d leaves, %.1f to %.1f ps, target %.1f ps" $pass [llength $leaves] [lindex $sorted 0] [lindex $sorted end] $target]
  set inserted 0
  foreach leaf $leaves mean $means {
    set gap [expr {$target - [lindex $leaf 2] - $mean}]
    if {$gap < 15} {
      continue
    }
    set input [lindex $leaf 0]
    set box [[$input getInst] getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    while {$gap >= 15} {
      set cell BUFx2_ASAP7_75t_L
      set step 27
      foreach option $delay_cells {
        if {$gap >= [lindex $option 1] - 5} {
          lassign $option cell step
          break
        }
      }
      set gap [expr {$gap - $step}]
      insert_buffer -buffer_cell $cell -load_pins [sta_pin $input] -location $location -buffer_name leaf_delay_$padding
      [$input getNet] setSigType CLOCK
      incr padding
      incr inserted
    }
  }
  puts "delay cells inserted: $inserted"
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "leaf delay cells: $padding"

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
