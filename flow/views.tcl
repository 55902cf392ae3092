# wcu hand-off netlists and parasitics

suppress_message STA 1212
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(FINAL_ODB)

set block [ord::get_db_block]
set design [$block getName]
set views $::env(VIEWS_DIR)
file mkdir $views

# Netlists
# Taps and fill have no timing view, so the logical netlist leaves them out.
# The power-aware netlist keeps every instance and its supply pins.
set physical_only {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $physical_only && [llength [get_lib_cells -quiet $master]] == 0} {
    lappend physical_only $master
  }
}
puts "netlist leaves out [join [lsort $physical_only] {, }]"
write_verilog -remove_cells $physical_only $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pwr.v

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
switch $::env(PARASITICS) {
  extracted {
    if {$routed == 0} {
      error "views: $design has no detailed routing to extract. An early view from an unrouted database needs PARASITICS=estimated."
    }
    # The kit has a single RC model, so both corners get the same extraction.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    foreach corner {slow fast} {
      write_spef $views/${design}_$corner.spef
    }
  }
  estimated {
    puts "views: parasitics estimated from placement, not extracted"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement -spef_file $views/$design.spef
  }
  default {
    error "views: PARASITICS is '$::env(PARASITICS)', not extracted or estimated"
  }
}

# write_spef reports a failed extraction without an error, so each file is
# counted here.
foreach corner {slow fast} {
  set spef $views/${design}_$corner.spef
  if {![file exists $spef]} {
    error "views: $spef was not written"
  }
  set stream [open $spef]
  set nets [regexp -all -line {^\*D_NET } [read $stream]]
  close $stream
  if {$nets == 0} {
    error "views: $spef holds no nets"
  }
  if {$::env(PARASITICS) eq "extracted" && $nets != $routed} {
    error "views: $spef holds $nets nets for $routed routed nets"
  }
  puts "views: $spef $nets nets ($::env(PARASITICS)), $routed routed nets in the database"
}
