# Holds the clock trees of a wcu database to the clock tree targets, at one corner

set corner $::env(CLOCK_CORNER)
set failures 0
set clock_ports {clk clk_reg}
set limits {skew 80.0 clk 350.0 clk_reg 420.0 balance 80.0}
set periods {clk 1250.0 clk_reg 2500.0}
set interfaces {rd0_ clk rd1_ clk cm_ clk fd_ clk s_axil_ clk_reg}

proc result {item passed figure} {
  if {$passed} {
    puts [format "PASS  %-28s %s" $item $figure]
  } else {
    puts [format "FAIL  %-28s %s" $item $figure]
    incr ::failures
  }
}

proc give_up {item figure} {
  result $item 0 $figure
  puts "clock tree check, $::corner corner: could not be completed, $::failures items failed"
  exit 1
}

# Liberty
set library_variable [dict get {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS} $corner]
if {![info exists ::env($library_variable)] || [llength $::env($library_variable)] == 0} {
  give_up "liberty $corner" "$library_variable is not set"
}
set missing [lmap lib $::env($library_variable) {expr {[file exists $lib] ? [continue] : [file tail $lib]}}]
if {[llength $missing] > 0} {
  give_up "liberty $corner" "missing: $missing"
}
suppress_message STA 1212
foreach lib $::env($library_variable) {
  read_liberty $lib
}
set macro_libs [lmap lib $::env($library_variable) {expr {[string match fakeram* [file tail $lib]] ? [file tail $lib] : [continue]}}]
if {[llength $macro_libs] == 0} {
  give_up "liberty $corner" "no SRAM Liberty in $library_variable"
}
puts "corner: $corner, cells from [llength $::env($library_variable)] Liberty files"
puts "note: the SRAM macros have one Liberty view each, at 0.7 V and 25 C, which serves every corner ($macro_libs)"

read_db $::env(FINAL_ODB)
puts "database: $::env(FINAL_ODB)"
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Parasitics
set signal_nets 0
set wired_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
if {$wired_nets > 0 && $wired_nets < $signal_nets} {
  # A database from the clock-only route has the upper clock nets routed and
  # nothing else. Every net is estimated from placement first, as in the
  # clock tree stage, and the routed nets then take their extracted values.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {$wired_nets > 0} {
  # The tech LEF has no cut resistance, and without one every via of the
  # tree's stacks counts as a short.
  foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  # Extraction alone does not annotate the timer: the result goes through a
  # SPEF. Without it the tree was timed on pin loads only, which read about
  # 100 ps under sign-off's arrivals.
  set spef [file rootname $::env(FINAL_ODB)]_clock_tree_check_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  puts "parasitics: extracted with rcx_patterns.rules and read back as SPEF, $wired_nets of $signal_nets signal nets routed"
  if {$wired_nets < $signal_nets} {
    puts "parasitics: the [expr {$signal_nets - $wired_nets}] unrouted nets keep their placement estimate (clock nets on M5)"
  }
} else {
  # Clock nets are estimated on M5, as in the clock tree stage.
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, since the database has no routed wires (clock nets on M5)"
}

# Constraints
# The drivers of the clock ports are held back while the SDC is read and set
# afterwards exactly as written, so that the tree is measured once without
# and once with them.
set held_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set options [lrange $args 0 end-1]
  set others {}
  foreach port [get_ports [lindex $args end]] {
    if {[get_full_name $port] in $::clock_ports} {
      lappend ::held_drivers [list $options $port]
    } else {
      lappend others $port
    }
  }
  if {[llength $others] > 0} {
    sdc_set_driving_cell {*}$options $others
  }
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set sdc_file [open $::env(FUNC_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
puts "constraints: $::env(FUNC_SDC), clocks propagated, late arrivals with the SDC's derates"
puts "source latency: [expr {[regexp {set_clock_latency} $sdc_text] ? "as set in the SDC" : "none in the SDC, so arrivals count from the clock port"}]"
puts "note: no path joins clk to the clk_reg port inside the block (STA-1062), so clk_reg takes no latency from clk"

# Sinks
# Flop and SRAM clock pins that each clock reaches. all_registers leaves out
# the clock gates.
set sinks {}
set sink_clock {}
set sink_pin {}
set instance_sink {}
foreach clock [dict keys $periods] {
  set pins [all_registers -clock $clock -clock_pins]
  if {[llength $pins] == 0} {
    give_up "$clock sinks" "the clock reaches no flop or SRAM"
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    dict set sinks $clock $name [expr {[string match fakeram* [get_property $cell ref_name]] ? "sram" : "flop"}]
    dict set sink_clock $name $clock
    dict set sink_pin $name $pin
    dict set instance_sink [get_full_name $cell] $name
  }
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
set sram_sinks [llength [lsearch -all [dict values [dict get $sinks clk]] sram]]

proc arrivals {} {
  set found {}
  foreach clock [dict keys $::sinks] {
    set absent {}
    dict for {name kind} [dict get $::sinks $clock] {
      set arrival [get_property [dict get $::sink_pin $name] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        dict set found $clock $name $arrival
      } else {
        lappend absent $name
      }
    }
    if {[llength $absent] > 0} {
      give_up "$clock arrivals" "[llength $absent] sinks without a clock arrival [lrange $absent 0 2]"
    }
  }
  return $found
}

# Midway between the early and the late arrival, as sign-off's port budgets
# count them
proc midway {name} {
  set pin [dict get $::sink_pin $name]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc summary {times {kind ""}} {
  set values {}
  set lowest ""
  set highest ""
  dict for {name time} $times {
    if {$kind ne "" && [dict get $::sinks [dict get $::sink_clock $name] $name] ne $kind} {
      continue
    }
    lappend values $time
    if {$lowest eq "" || $time < [dict get $times $lowest]} {
      set lowest $name
    }
    if {$highest eq "" || $time > [dict get $times $highest]} {
      set highest $name
    }
  }
  if {[llength $values] == 0} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [dict create count [llength $values] min [dict get $times $lowest] mean $mean \
    max [dict get $times $highest] lowest $lowest highest $highest]
}

# Arrivals
set bare [arrivals]
foreach held $held_drivers {
  lassign $held options port
  set_driving_cell {*}$options $port
}
set timed [arrivals]

puts ""
puts "Clock arrival at the sinks (ps, $corner corner)"
puts [format "%-8s %6s %6s %6s %8s %8s %8s %7s %10s %14s" \
  clock flops srams min mean max skew "flop skew" "no driver max" "no driver mean"]
set stats {}
foreach clock [dict keys $periods] {
  set all [summary [dict get $timed $clock]]
  set flops [summary [dict get $timed $clock] flop]
  set srams [summary [dict get $timed $clock] sram]
  set plain [summary [dict get $bare $clock]]
  dict set stats $clock $all
  puts [format "%-8s %6d %6d %6.1f %8.1f %8.1f %8.1f %7.1f %10.1f %14.1f" $clock \
    [dict get $flops count] [expr {$srams eq "" ? 0 : [dict get $srams count]}] \
    [dict get $all min] [dict get $all mean] [dict get $all max] \
    [expr {[dict get $all max] - [dict get $all min]}] [expr {[dict get $flops max] - [dict get $flops min]}] \
    [dict get $plain max] [dict get $plain mean]]
  dict set stats $clock flop_skew [expr {[dict get $flops max] - [dict get $flops min]}]
  dict set stats $clock driver [expr {[dict get $all mean] - [dict get $plain mean]}]
}
puts "The SDC's drivers on the clock ports add [format %.1f [dict get $stats clk driver]] ps on clk and\
  [format %.1f [dict get $stats clk_reg driver]] ps on clk_reg to the mean. The targets are judged with them."
puts ""

# Skew and insertion
result "clk SRAM sinks" [expr {$sram_sinks == $macros}] "$sram_sinks of $macros SRAM clock pins reached by clk"
foreach clock [dict keys $periods] {
  set all [dict get $stats $clock]
  set skew [expr {[dict get $all max] - [dict get $all min]}]
  result "$clock skew" [expr {$skew <= [dict get $limits skew]}] \
    [format "%.1f ps, flops alone %.1f ps, from %s to %s (limit %.0f)" $skew [dict get $all flop_skew] \
      [dict get $all lowest] [dict get $all highest] [dict get $limits skew]]
  result "$clock insertion" [expr {[dict get $all max] <= [dict get $limits $clock]}] \
    [format "%.1f ps at %s, mean %.1f (limit %.0f)" [dict get $all max] [dict get $all highest] \
      [dict get $all mean] [dict get $limits $clock]]
}
set gap [expr {[dict get $stats clk_reg mean] - [dict get $stats clk mean]}]
result "clk_reg balance" [expr {abs($gap) <= [dict get $limits balance]}] \
  [format "mean %.1f ps against %.1f ps on clk, %+.1f ps (limit %.0f)" [dict get $stats clk_reg mean] \
    [dict get $stats clk mean] $gap [dict get $limits balance]]

# Port registers
# The first registers behind each input and ahead of each output of an
# interface, traced through logic that is live in functional mode. Clock gate
# enables and ports with no register on their path are listed, not judged.
puts ""
puts "Port registers (ps, $corner corner, limit 5% of the period around each mean)"
puts [format "%-8s %-8s %5s %8s %8s %8s %8s %13s" interface clock count min mean max spread "to clock mean"]
set port_results {}
set port_registers {}
dict for {prefix clock} $interfaces {
  set inputs [get_ports -quiet -filter "direction == input" ${prefix}*]
  set outputs [get_ports -quiet -filter "direction == output" ${prefix}*]
  if {[llength $inputs] + [llength $outputs] == 0} {
    give_up "$prefix ports" "no port matches ${prefix}*"
  }
  set registers {}
  set others {}
  if {[llength $inputs] > 0} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[get_property $pin is_port]} {
        lappend others "port [get_full_name $pin]"
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $instance_sink $cell]} {
        lappend registers [dict get $instance_sink $cell]
      } else {
        lappend others "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
      }
    }
  }
  if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_property $pin is_port]} {
        lappend others "port [get_full_name $pin]"
      } elseif {[dict exists $sink_clock [get_full_name $pin]]} {
        lappend registers [get_full_name $pin]
      } else {
        lappend others "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
      }
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    give_up "$prefix port registers" "no register found on the ports' paths"
  }

  set wrong [lmap name $registers {expr {[dict get $sink_clock $name] eq $clock ? [continue] : $name}}]
  set times {}
  foreach name $registers {
    dict set times $name [dict get $timed [dict get $sink_clock $name] $name]
  }
  set own [summary $times]
  set mean [dict get $own mean]
  set clock_mean [dict get $stats $clock mean]
  set worst ""
  set farthest ""
  dict for {name time} $times {
    if {$worst eq "" || abs($time - $mean) > abs([dict get $times $worst] - $mean)} {
      set worst $name
    }
    if {$farthest eq "" || abs($time - $clock_mean) > abs([dict get $times $farthest] - $clock_mean)} {
      set farthest $name
    }
  }
  set spread [expr {abs([dict get $times $worst] - $mean)}]
  set offset [expr {abs([dict get $times $farthest] - $clock_mean)}]
  puts [format "%-8s %-8s %5d %8.1f %8.1f %8.1f %8.1f %13.1f" $prefix $clock [dict get $own count] \
    [dict get $own min] $mean [dict get $own max] $spread $offset]
  if {[llength $others] > 0} {
    set kinds {}
    foreach other $others {
      dict incr kinds [regsub {\[\d+\]$} $other {}]
    }
    puts "         also on these paths, not judged: [join [lmap {kind count} $kinds {expr {"$kind ($count)"}}] {, }]"
  }
  lappend port_results $prefix $clock [llength $registers] $wrong $worst $spread $farthest $offset
  dict set port_registers $prefix $registers
}
foreach clock [dict keys $periods] {
  set union {}
  foreach {prefix port_clock count wrong worst spread farthest offset} $port_results {
    if {$port_clock eq $clock} {
      foreach name [dict get $port_registers $prefix] {
        dict set union $name [midway $name]
      }
    }
  }
  set own [summary $union]
  puts [format "%-8s port registers of all interfaces, midway arrival: %d, mean %.1f ps, latest %.1f ps at %s" \
    $clock [dict get $own count] [dict get $own mean] [dict get $own max] [dict get $own highest]]
}
puts ""
foreach {prefix clock count wrong worst spread farthest offset} $port_results {
  set limit [expr {0.05 * [dict get $periods $clock]}]
  result "$prefix clock" [expr {[llength $wrong] == 0}] \
    [string trim "$count port registers, [llength $wrong] not on $clock [lrange $wrong 0 2]"]
  result "$prefix spread" [expr {$spread <= $limit}] \
    [format "%.1f ps from the interface mean at %s (limit %.1f)" $spread $worst $limit]
  result "$prefix to $clock mean" [expr {$offset <= $limit}] \
    [format "%.1f ps from the clock mean at %s (limit %.1f)" $offset $farthest $limit]
}

if {$failures > 0} {
  puts "clock tree check, $corner corner: $failures items failed"
  exit 1
}
puts "clock tree check, $corner corner: every item passed"
