# wcu timing ECO and fill on the routed database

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
read_db $::env(ROUTE_ODB)
source [file join [file dirname [info script]] net_names.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]

# Extracted parasitics
# Extraction drops the router's patch wires from the database in memory, so
# the routed database is extracted in a session of its own (extract.tcl) and
# this one only reads the result. The kit has one set of extraction rules,
# so both corners read the same SPEF. It is read before the constraints,
# because the port budgets take their reference register from the clock
# arrivals when the SDC is read.
read_spef -corner slow $::env(ROUTE_SPEF)
read_spef -corner fast $::env(ROUTE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports

# The upper clock nets keep the FIXED wires of the clock-only route, and no
# step below takes them out.
set upper [upper_clock_nets $block]
set drawn [lmap net $upper {wire_summary $net}]
set fixed_nets [dict create]
foreach net $upper {
  dict set fixed_nets $net 1
}

foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst padding] ne "NULL"} {
    dpl::set_padding_inst $inst 1 1
  }
}

proc timing_summary {label file} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set line [format "%-8s setup WNS %8.2f ps  TNS %10.2f ps   hold WNS %8.2f ps  TNS %10.2f ps" \
    $label $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
  puts $line
  set report [open $file a]
  puts $report $line
  close $report
  return [list $setup $hold]
}

file delete $reports/eco_summary.rpt
lassign [timing_summary before $reports/eco_summary.rpt] setup hold
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/eco_before_ends.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/eco_before_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_before_electrical.rpt

# Ports without a buffer
# Every port that switches gets a buffer (an inverter serves too) between it
# and the logic. A port keeps its net, and the logic moves to a new one.
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk clk_reg}} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if {[llength $cells] > 0 && [llength [lsearch -all -regexp -not $cells {^(BUF|INV)}]] > 0} {
    lappend unbuffered $bterm
  }
}
puts "ports without a buffer: [llength $unbuffered]"

# Repair
# scan_en is free, as in the earlier stages, so that shift paths are
# repaired too. Cells that were placed before stay where they are, and only
# new and resized cells move in legalization.
set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts "slew, capacitance and fanout violations: $violators"
source [file join [file dirname [info script]] access_shorts.tcl]
set shorts [clock_wire_shorts $fixed_nets $reports/access_shorts.rpt]
puts "shorts between fixed clock wires and other nets: [llength $shorts]"
if {$setup < 0 || $hold < 0 || $violators || [llength $unbuffered] > 0 || [llength $shorts] > 0} {
  unset_case_analysis [get_ports scan_en]
  remove_fillers
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
  global_route -start_incremental
  # Starting the incremental router drops the extracted parasitics, so they
  # are read again and repair starts from sign-off's slack. Repair still
  # estimates what it touches: in round eco-07 it judged the binding paths met
  # (+9.4 ps) after four resizes, where the routed result missed by 45.1 ps.
  read_spef -corner slow $::env(ROUTE_SPEF)
  read_spef -corner fast $::env(ROUTE_SPEF)
  report_worst_slack -max

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  set dbu [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  # Bus brackets stay out of the new names, because an escaped instance
  # name does not match its SPEF entry in sign-off's power run.
  foreach bterm $unbuffered {
    set name [string map {[ _ ] {}} [$bterm getName]]
    set port_net [$bterm getNet]
    set logic_net [odb::dbNet_create $block "${name}_logic"]
    foreach iterm [$port_net getITerms] {
      $iterm connect $logic_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "${name}_port_buffer"]
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $logic_net
    } else {
      [$buffer findITerm A] connect $logic_net
      [$buffer findITerm Y] connect $port_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
  }

  # The scan_en and reset trees are fixed against repair, but routing can
  # leave one of their nets over the slew limit (340 ps at a level-2 input of
  # the scan_en tree in the clean run of bc2c1e3). Such a net is opened for
  # this repair alone.
  set opened {}
  set unread 0
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
      if {$pin eq ""} {
        incr unread
      } elseif {[get_property $pin slew_max] > 256.0} {
        $net setDoNotTouch 0
        lappend opened $net
        break
      }
    }
  }
  puts "tree nets opened for slew repair: [llength $opened] [lmap net [lrange $opened 0 4] {$net getName}],\
    $unread tree pins not found by the timer"

  # Sign-off extracts again and reads slews up to 10% higher than this
  # session, so repair keeps a margin.
  repair_design -slew_margin 20 -cap_margin 10

  # Repair leaves a long tree net as it is when it finds no buffer position
  # that helps (scan_en_tree_3_1_net, 341 ps at its far loads after three
  # rounds in the release run). The loads over the margin then get a buffer
  # of the tree's own cell at their centre.
  set split 0
  foreach net $opened {
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
      if {$pin ne "" && [get_property $pin slew_max] > 256.0} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set name "[$driver getName]_split"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set far_net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
      set box [$iterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    $far_net setDoNotTouch 1
    incr split
  }
  puts "tree nets split at their far loads: $split"
  foreach net $opened {
    $net setDoNotTouch 1
  }

  # Repair cannot mend a long net behind a driver that it may not resize,
  # such as a scan flop (wire16808/A at 320.6 ps against 320 ps after the
  # last round of the release 1.2 run, 33 um from an SDFHx1). A signal net
  # that still has a pin over the limit gets a BUFx4 beside its driver, which
  # takes the loads over the margin.
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set slew_report [utl::redirectStringEnd]
  set boosted 0
  foreach {- name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $slew_report] {
    set iterm [$block findITerm [string map {\\ {}} $name]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set far {}
    foreach load [$net getITerms] {
      set pin [get_pins -quiet [string map {\\ {}} [$load getName]]]
      if {[$load isInputSignal] && $pin ne "" && [get_property $pin slew_max] > 256.0} {
        lappend far $load
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set inst_name "[string map {[ _ ] {} . _ \\ {} $ _} [[$driver getInst] getName]]_drive"
    while {[$block findInst $inst_name] ne "NULL"} {
      append inst_name _again
    }
    set buffer [odb::dbInst_create $block $buffer_master $inst_name]
    set far_net [odb::dbNet_create $block "${inst_name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    foreach load $far {
      $load disconnect
      $load connect $far_net
    }
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr boosted
  }
  puts "nets over the slew limit after repair, given a buffer at the driver: $boosted"
  repair_timing -setup -setup_margin 2 -verbose
  repair_timing -hold -hold_margin 4 -verbose

  # Repair resizes cells in place, locked or not, and a larger cell can then
  # overlap its neighbour. Resized cells are free to move in legalization.
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] && \
        [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      incr resized
    }
  }
  puts "resized cells free to move: $resized"
  set moved [move_off_clock_wires $shorts]
  detailed_placement
  foreach cell $moved {
    puts "access shorts: [$cell getName] legalized at [lmap value [$cell getLocation] {expr {$value / double($dbu)}}] um"
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # Nets whose pins were added, resized or moved lose their wires
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $fixed_nets $net]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets rerouted: [dict size $touched]"

  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
} else {
  puts "no violations, so the routing is left as it is"
}

# The detailed route runs in sessions of its own (eco_route.tcl), because a
# second route in one session works on the router's stale copy of the
# design. The nets without a wire are routed there.
keep_fixed_wires $upper $drawn "the ECO repair"
write_db $::env(ECO_REPAIRED_ODB)
