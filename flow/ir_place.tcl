# Static IR drop of the placed wcu at the workload's power

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(FUNC_SDC)
set block [ord::get_db_block]
set folder $::env(IR_DIR)
file mkdir $folder

# The platform gives M8 and M9 no resistance. They take M7's 0.4 ohm a
# square.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# Power
# The logic is scaled to its share of the workload run's 103.7 mW (sign-off
# run signoff-03, TT), less the 56 mW that the specification assigns to the
# SRAMs. Leakage stays as the library gives it, and one global toggle rate
# takes the rest, so the map shows where the current is drawn but not the
# workload's own hot spots. There is no clock tree yet, so its share is
# spread over the logic.
set workload_logic 47.7e-3
set macro_power {fakeram_256x128 6.0e-3 fakeram7_2048x39 4.0e-3}

proc logic_power {} {
  utl::redirectStringBegin
  report_power
  set report [utl::redirectStringEnd]
  foreach line [split $report \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      set totals [list $internal $switching $leakage $total]
    }
    if {[regexp {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
      set macros [list $internal $switching $leakage $total]
    }
  }
  if {![info exists totals] || ![info exists macros]} {
    error "report_power gave no Total or Macro line"
  }
  lassign $totals internal switching leakage
  lassign $macros macro_internal macro_switching macro_leakage
  return [list [expr {$internal + $switching - $macro_internal - $macro_switching}] [expr {$leakage - $macro_leakage}]]
}

# A toggle rate per clock gives infinite switching power on some nets here,
# so the rate is given as a density and scaled to the target. Power is not
# quite linear in it, so the scaling is repeated.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set trial_density 0.1
set_power_activity -global -density $trial_density
lassign [logic_power] dynamic leakage
set density $trial_density
for {set step 0} {$step < 4} {incr step} {
  set density [expr {$density * ($workload_logic - $leakage) / $dynamic}]
  set_power_activity -global -density $density
  lassign [logic_power] dynamic leakage
}
puts [format "logic power %.1f mW (%.2f mW leakage) at a density of %.3g" \
  [expr {1e3 * ($dynamic + $leakage)}] [expr {1e3 * $leakage}] $density]

set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    incr macros
  }
}
if {$macros != 10} {
  error "found $macros SRAM macros, expected 10"
}

# Drop per rail
# The block pins are the M9 straps, so the solver feeds each rail over all of
# them, as the chip's bumps would.
set limit_pct 2.0
set goal_pct 1.6
set failed 0
foreach net {VDD VSS} {
  utl::redirectStringBegin
  analyze_power_grid -net $net -voltage_file $folder/$net.voltage.csv
  set report [utl::redirectStringEnd]
  puts $report
  if {![regexp {Worstcase IR drop:\s+(\S+)\s*V} $report -> drop] ||
      ![regexp {Percentage drop\s*:\s*(\S+)\s*%} $report -> percent]} {
    error "no IR drop figures for $net"
  }
  set verdict [expr {$percent <= $goal_pct ? "PASS" : ($percent <= $limit_pct ? "OVER GOAL" : "FAIL")}]
  puts [format "IR %-4s %6.2f mV %5.2f%% (goal %.1f%%, limit %.1f%%) %s" $net [expr {1e3 * $drop}] $percent $goal_pct $limit_pct $verdict]
  if {$verdict eq "FAIL"} {
    incr failed
  }
}

# Drop map of VDD
set picture [string map [list FOLDER $folder] {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap IRDrop Net VDD
  gui::set_heatmap IRDrop rebuild
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  save_image -width 500 FOLDER/ir_vdd.png
}]
gui::show $picture false

if {$failed > 0} {
  error "IR drop over the limit on $failed rails"
}
