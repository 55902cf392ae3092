# One upper clock net loses its drawn wire, as if an ECO had rerouted it.
set moved [lindex [upper_clock_nets [ord::get_db_block]] end]
odb::dbWire_destroy [$moved getWire]
puts "clock_wire_moved: wire of [$moved getName] removed"
