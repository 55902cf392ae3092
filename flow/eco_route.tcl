# wcu ECO detailed route, fill and final timing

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
read_db $::env(ECO_REPAIRED_ODB)
source [file join [file dirname [info script]] net_names.tcl]
source [file join [file dirname [info script]] clock_wires.tcl]

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
set attempt $::env(ECO_ROUTE_ATTEMPT)
set clear_file $::env(ECO_CLEAR_LIST)
file mkdir $reports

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

# Wires taken out after earlier attempts
# The router can stop on a pin without an access point (DRT-1231), often
# far from any change, because pin access is searched again around the
# wires already in place. Each such attempt ends its session and adds the
# pin's net, and every net with a guide below M5 within 0.5 um of the pin's
# cell, to the list. The next session takes their wires out of the repaired
# database. From the third attempt on, every wire goes and the whole block is
# routed again along its guides.
set cleared 0
if {$attempt >= 3} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL" && ![dict exists $fixed_nets $net]} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
} elseif {[file exists $clear_file]} {
  set file [open $clear_file]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $clear_file is not in the database"
    }
    if {[$net getWire] ne "NULL" && ![dict exists $fixed_nets $net]} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
puts "route attempt $attempt: $cleared wires taken out before routing"

# Nets without a wire
# A net with two or more pins and no wire was touched by the repair or taken
# out above. With none, the routing is left as it is.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "nets without a wire: $unrouted"

if {$unrouted > 0} {
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -verbose 1} message]
  set route_log [utl::redirectStringEnd]
  puts -nonewline $route_log

  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+/\S+) does not hav} $route_log]
    if {$attempt >= 4 || [llength $pins] == 0} {
      error "detailed route failed: $message"
    }
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(0.5 * $dbu)}]
    set areas {}
    set names {}
    foreach {- pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route failed on $pin, which is not in the database"
      }
      set box [$inst getBBox]
      lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![dict exists $fixed_nets [$iterm getNet]]} {
        lappend names [[$iterm getNet] getName]
      }
      puts "pin without access point: $pin"
    }
    foreach net [$block getNets] {
      if {[$net isSpecial] || [dict exists $fixed_nets $net]} {
        continue
      }
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > 4} {
          continue
        }
        set box [$guide getBox]
        foreach area $areas {
          lassign $area x0 y0 x1 y1
          if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend names [$net getName]
          }
        }
      }
    }
    set file [open $clear_file a]
    puts $file [join [lsort -unique $names] \n]
    close $file
    puts "route attempt $attempt: pins without access point, [llength [lsort -unique $names]] nets listed for the next attempt"
    exit 3
  }

  # The router ends on its iteration limit with violations left and no
  # error (223 in the first round of the release 1.2 run, one of them a short
  # to a fixed clock wire), and a later round does not look at them again.
  set file [open $reports/eco_drc.rpt]
  set left [regexp -all -line {^violation type:} [read $file]]
  close $file
  if {$left > 0} {
    error "detailed route left $left violations, listed in $reports/eco_drc.rpt"
  }
}

keep_fixed_wires $upper $drawn "the ECO route"

# Fill
# The SLVT cells need the SLVT fillers.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(FINAL_ODB)

# Timing of the final database
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $reports/eco_final.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "%-8s setup WNS %8.2f ps  TNS %10.2f ps   hold WNS %8.2f ps  TNS %10.2f ps" \
  after $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
puts $line
set report [open $reports/eco_summary.rpt a]
puts $report $line
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/eco_after_ends.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/eco_after_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/eco_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_after_electrical.rpt
