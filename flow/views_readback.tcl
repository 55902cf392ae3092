# wcu hand-off views read back in OpenSTA, from the kit's Liberty alone

set views $::env(VIEWS_DIR)
suppress_msg 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# Netlist, parasitics and both modes' constraints
# The constraints of the two modes pile up in this session, which is harmless
# here, because only their object names are being resolved.
read_verilog $views/wcu.v
link_design wcu
read_spef $views/wcu_slow.spef
read_sdc $views/wcu_func.sdc
read_sdc $views/wcu_shift.sdc
set ports [lmap port [get_ports *] {get_full_name $port}]

# Timing views
# Each view must have a pin for every port bit of the netlist, and no other
# pins but its supplies.
foreach corner {slow fast} {
  read_liberty $views/wcu_$corner.lib
  set cell [get_lib_cells wcu_$corner/wcu]
  foreach port $ports {
    if {[$cell find_liberty_port $port] eq "NULL"} {
      error "readback: wcu_$corner.lib has no pin $port"
    }
  }
  set supplies {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set lib_port [$iterator next]
    set name [$lib_port bus_name]
    if {[$lib_port is_pwr_gnd]} {
      lappend supplies $name
    } elseif {![$lib_port is_bus] && $name ni $ports} {
      error "readback: wcu_$corner.lib has a pin $name that wcu.v lacks"
    }
  }
  $iterator finish
  if {[llength $supplies] == 0} {
    error "readback: wcu_$corner.lib has no supply pins"
  }
}
puts "readback: wcu.v links with [llength $ports] port bits, its SPEF and both modes' constraints read,\
  and both timing views have its pins and the supplies [join [lsort $supplies] {, }]"
