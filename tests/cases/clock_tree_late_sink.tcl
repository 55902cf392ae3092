# Deliberate test bug: four delay cells in front of the clock pin of one rd0_ port register
set clock_pins {}
foreach pin [get_fanin -to [get_ports -filter "direction == output" rd0_*] -startpoints_only -flat] {
  if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "CLK"} {
    dict set clock_pins [get_full_name $pin] $pin
  }
}
set name [lindex [lsort [dict keys $clock_pins]] 0]
# The tree's nets are fixed against repair, which insert_buffer respects
[[sta::sta_to_db_pin [dict get $clock_pins $name]] getNet] setDoNotTouch 0
for {set index 0} {$index < 4} {incr index} {
  insert_buffer -load_pins [dict get $clock_pins $name] -buffer_cell HB4xp67_ASAP7_75t_L -buffer_name late_sink_$index
}
puts "clock_tree_late_sink: 4 HB4xp67 cells in front of $name"
