# wcu placement: scan flops, global placement, chains, repair, legalization

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(PDN_ODB)

# Constraints
# A constraint that matches nothing stops the flow.
utl::redirectStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp {not found} $sdc_messages]} {
  error "the SDC names objects that do not exist"
}

# Sign-off holds scan_en low in this mode. The flow leaves it free, so that
# repair buffers its fanout and the shift paths are timed.
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORT_DIR)
file mkdir $reports

# A net with no load or port goes, with its drivers and then their inputs
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    puts "removed [[$inst getMaster] getName] [$inst getName], which drove only [$net getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# Scan outputs
# scan_out is tied low in the RTL, through a tie cell and sometimes a buffer.
# Those cells go here, before the timing graph exists, because removing them
# after it is built crashes repair_design. The ports stay open until the chains
# are stitched, and the old nets would otherwise keep the ports' names in the
# written netlist.
foreach port [$block getBTerms] {
  if {[string match "scan_out*" [$port getName]] && [$port getNet] ne "NULL"} {
    set tied [$port getNet]
    $port disconnect
    remove_unloaded $tied
  }
}

# Scan flops
# scan_replace crashes on this platform, so each marked flop is rebuilt as the
# SDFH of the same drive under the same name. Both have QN only, so the data
# path is unchanged. Synchronizers carry no mark and stay plain.
set scan_en [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst scan] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set plain [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $plain -> drive flavour]} {
    error "no scan twin for $name ($plain)"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  odb::dbIntProperty_create $scan scan 1
  odb::dbIntProperty_create $scan padding 1
  lappend scan_flops $scan
}
puts "scan flops: [llength $scan_flops]"

# Supplies
# Every supply pin must reach the grid.
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} {
  error "[llength $floating] supply pins are unconnected: [lrange $floating 0 4]"
}

# Padding
set padded 0
foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst padding] ne "NULL"} {
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
puts "padded instances: $padded"

# Global placement
repair_tie_fanout -separation 1 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
# The global placer can only pad every cell, so it spreads with one site on
# each side of all of them. Legalization keeps the padding set per instance.
set density $::env(PLACE_DENSITY)
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1

# Scan chains
source [file join [file dirname [info script]] scan_chains.tcl]

# High-fanout nets
source [file join [file dirname [info script]] fanout_trees.tcl]

# Repair
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Back to sign-off's view of this mode for the checks and reports
set_case_analysis 0 [get_ports scan_en]

# Unconstrained endpoints stop the flow. The synchronizers' first stages are
# bounded by set_max_delay alone, which check_setup does not count, so their
# inputs are set aside.
set bounded {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend bounded "[string map {\\ {}} [$inst getName]]/D"
  }
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [utl::redirectStringEnd]
set problems {}
set section ""
foreach line [split $setup_report "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
    set section unconstrained
  } elseif {![string match " *" $line]} {
    set section other
    lappend problems $line
  } elseif {$section ne "unconstrained" || [string trim $line] ni $bounded} {
    lappend problems $line
  }
}
set report [open $reports/place_check_setup.rpt w]
puts -nonewline $report $setup_report
close $report
if {[llength $problems] > 0} {
  puts [join $problems "\n"]
  error "check_setup found problems, see $reports/place_check_setup.rpt"
}
puts "check_setup: clean apart from the synchronizer inputs under set_max_delay"

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_worst_slack -max > $reports/place_wns.rpt
report_tns > $reports/place_tns.rpt
report_worst_slack -min > $reports/place_hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $reports/place_ends.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
report_worst_slack -max
report_tns

# Vt mix
set counts {L 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" [dict get $counts SL] \
  [expr {[dict get $counts L] + [dict get $counts SL]}] \
  [expr {100.0 * [dict get $counts SL] / ([dict get $counts L] + [dict get $counts SL])}]]

write_db $::env(PLACED_ODB)

# First global route
# Only for the congestion map, which sizes the middle band and the channels.
# The routed guides are not kept.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_wns.rpt
report_tns > $reports/groute_tns.rpt

# Pictures
set pictures {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 500 $reports/place.png
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -width 500 $reports/congestion.png
}
gui::show $pictures false
