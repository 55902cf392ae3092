# wcu hand-off netlists, routed DEF and parasitics

suppress_message STA 1212
read_db $::env(FINAL_ODB)

set block [ord::get_db_block]
set design [$block getName]
set views $::env(VIEWS_DIR)
file mkdir $views

# Netlists
# Fill, decap and taps are physical only. The logical netlist leaves them
# out, and the physical netlist keeps every instance with its supply pins.
set physical_only {}
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical_count
    if {[$master getName] ni $physical_only} {
      lappend physical_only [$master getName]
    }
  }
}
if {$physical_count == 0} {
  error "views: $design has no fill, decap or tap cells"
}
puts "netlist: $physical_count physical-only instances of [llength $physical_only] cells left out of $design.v"
write_verilog -remove_cells $physical_only $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_phys.v

# Routed DEF
write_def $views/$design.def

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
set corners {SS TT FF}
switch $::env(PARASITICS) {
  extracted {
    if {$routed == 0} {
      error "views: $design has no detailed routing to extract. An early view from an unrouted database needs PARASITICS=estimated."
    }
    # The technology LEF gives no cut resistance, so each cut layer gets the
    # via resistance of the kit's RC settings (ohms), as sign-off extracts.
    # The kit has a single RC model, so every corner gets the same extraction.
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
      [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    foreach corner $corners {
      write_spef $views/${design}_$corner.spef
    }
  }
  estimated {
    puts "views: parasitics estimated from placement, not extracted"
    foreach lib $::env(SLOW_LIBS) {
      read_liberty $lib
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach corner $corners {
      estimate_parasitics -placement -spef_file $views/${design}_$corner.spef
    }
  }
  default {
    error "views: PARASITICS is '$::env(PARASITICS)', not extracted or estimated"
  }
}

# write_spef reports a failed extraction without an error, so each file is
# counted here.
foreach corner $corners {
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
