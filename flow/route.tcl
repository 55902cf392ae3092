# wcu detailed routing from the global routes

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(GROUTE_ODB)
set reports $::env(REPORT_DIR)
file mkdir $reports

# The guides of the global route are in the database. Clock nets above the
# leaves that it left partly below M6 get guides of their own first.
source [file join [file dirname [info script]] clock_guides.tcl]
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $reports/route_antennas.rpt

write_db $::env(ROUTE_ODB)
