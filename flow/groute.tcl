# wcu global routing and repair on its parasitics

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
read_db $::env(CTS_ODB)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports

foreach inst [$block getInsts] {
  if {[odb::dbIntProperty_find $inst padding] ne "NULL"} {
    dpl::set_padding_inst $inst 1 1
  }
}

# Layers
# Clock nets above the leaves are held to M6 and M7. The global router
# applies the clock range only to nets that clock no register, so the leaf
# nets keep the signal range.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# Global route
# Without -allow_congestion an overflow stops the stage here.
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_wns_before.rpt
report_worst_slack -min >> $reports/groute_wns_before.rpt
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics
# scan_en is free for the repair, as in the earlier stages.
unset_case_analysis [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_wns.rpt
report_tns -max >> $reports/groute_wns.rpt
report_worst_slack -min >> $reports/groute_wns.rpt
report_tns -min >> $reports/groute_wns.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/groute_ends.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/groute_ends.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew -setup

# Detailed routing takes most of an hour, so it starts only when global
# routing left timing within reach of the ECO stage.
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup < -30 || $hold < -15} {
  error [format "timing too far off for detailed routing: setup %.1f ps, hold %.1f ps" $setup $hold]
}
write_db $::env(GROUTE_ODB)
