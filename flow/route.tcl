# wcu detailed routing from the global routes

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(CLOCK_ROUTE_ODB)
source [file join [file dirname [info script]] clock_wires.tcl]
set reports $::env(REPORT_DIR)
file mkdir $reports

# The upper clock nets carry FIXED wires from the clock-only route, which the
# router must leave as they are.
set block [ord::get_db_block]
set upper [upper_clock_nets $block]
set drawn [lmap net $upper {wire_summary $net}]

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

keep_fixed_wires $upper $drawn "the signal route"

check_antennas -report_file $reports/route_antennas.rpt

write_db $::env(ROUTE_ODB)
