# Clock wire on M3 far from its pins, M6 wire and supply via on reserved tracks, wire in the keep-out
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc case_um {value} {
  return [expr {round($value * $::dbu)}]
}

proc add_path {net layer_name points} {
  set wire [$net getWire]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath [$::tech findLayer $layer_name] ROUTED
  foreach point $points {
    $encoder addPoint {*}$point
  }
  $encoder end
}

# Clock wire on M3
# The clk port net is above the leaf level by definition. Its 5 um wire is
# placed at the first spot of a 10 um grid that lies at least 10 um from each
# of the net's pins, outside the north-east quarter of the die.
set clock_net [[$block findBTerm clk] getNet]
set pins {}
foreach iterm [$clock_net getITerms] {
  lappend pins [$iterm getBBox]
}
foreach bterm [$clock_net getBTerms] {
  lappend pins [$bterm getBBox]
}
set spot {}
for {set y [case_um 10]} {$y < [$die yMax] / 2 && $spot eq ""} {incr y [case_um 10]} {
  for {set x [case_um 10]} {$x < [$die xMax] / 2 && $spot eq ""} {incr x [case_um 10]} {
    set clear 1
    foreach pin $pins {
      set dx [expr {max(0, [$pin xMin] - $x, $x - [$pin xMax])}]
      set dy [expr {max(0, [$pin yMin] - $y - [case_um 5], $y - [$pin yMax])}]
      if {hypot($dx, $dy) < [case_um 10]} {
        set clear 0
      }
    }
    if {$clear} {
      set spot [list $x $y]
    }
  }
}
if {$spot eq ""} {
  error "no spot 10 um from every clk pin"
}
lassign $spot x y
add_path $clock_net M3 [list [list $x $y] [list $x [expr {$y + [case_um 5]}]]]
puts "layout_report_bad: 5 um of M3 on [$clock_net getName] at ($x, $y)"

# Signal wires
set signal_net ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    set signal_net $net
    break
  }
}
if {$signal_net eq ""} {
  error "no routed signal net"
}

# An M6 jog across the reserved track nearest the middle of the die
set pitch [case_um 0.256]
set first [case_um 0.144]
set centre [expr {$first + ([$die yMax] / 2 - $first) / $pitch * $pitch}]
set x [expr {[$die xMax] / 4}]
add_path $signal_net M6 [list [list $x [expr {$centre - [case_um 0.15]}]] [list $x [expr {$centre + [case_um 0.15]}]]]
puts "layout_report_bad: M6 jog on [$signal_net getName] across the track at y = $centre"

# An M2 wire in the middle of the keep-out
set x [expr {[$die xMax] - [case_um 15]}]
set y [expr {[$die yMax] - [case_um 15]}]
add_path $signal_net M2 [list [list [expr {$x - [case_um 1]}] $y] [list [expr {$x + [case_um 1]}] $y]]
puts "layout_report_bad: M2 wire on [$signal_net getName] at ($x, $y) in the keep-out"

# Supply via on a reserved M7 track
# Its M6 landing sits on a free M6 track (k mod 4 = 0), so only M7 is hit.
set x [expr {$first + ([$die xMax] * 3 / 4 - $first) / $pitch * $pitch}]
set y [expr {[case_um 0.016] + ([$die yMax] / 3) / $pitch * $pitch}]
set supply [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $supply [$tech findVia VIA67] $x $y STRIPE
puts "layout_report_bad: VDD VIA67 at ($x, $y) on the M7 track at x = $x"
