# Parasitics of the routed wcu database, in a session of its own

read_db $::env(ROUTE_ODB)
source [file join [file dirname [info script]] net_names.tcl]

# Via resistance
# The tech LEF gives no cut resistance, so RCX would count every via as a
# short. These are the kit's via values (as in setRC.tcl), in ohms per cut.
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# One process corner. The kit's rules have a single model, so the same SPEF
# serves the slow, typical and fast timing corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ROUTE_SPEF)

# RCX only warns when it finds no wires, and then writes nothing
if {![file exists $::env(ROUTE_SPEF)] || [file size $::env(ROUTE_SPEF)] == 0} {
  error "no parasitics were written to $::env(ROUTE_SPEF)"
}
