# Parasitics of the routed wcu database, in a session of its own

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(ROUTE_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTE_SPEF)

# RCX only warns when it finds no wires, and then writes nothing
if {![file exists $::env(ROUTE_SPEF)] || [file size $::env(ROUTE_SPEF)] == 0} {
  error "no parasitics were written to $::env(ROUTE_SPEF)"
}
