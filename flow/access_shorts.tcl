# Shorts between the fixed upper clock wires and other nets
#
# The signal route can put a pin's access via on an M2 track that the
# clock-only route already took over a neighbouring cell, and it reports 0
# violations, because the access point of each cell type is chosen without
# the wires round it (runs route-09 to route-11). The router's own checker
# finds the short. We move the cell whose pin the other net reaches away
# from the clock pin, so that its pin no longer lies under the clock wire,
# and the ECO reroutes the nets of the moved cell.

# Short markers of drt::check_drc: one dict per short with the two nets,
# the layer and the box in database units
proc drc_shorts {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set shorts {}
  set type ""
  set sources {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*violation type:\s*(\S+)} $line - type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line - text]} {
      set sources [regexp -all -inline {net:\S+} $text]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line - x0 y0 x1 y1 layer]} {
      if {$type eq "Short"} {
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        lappend shorts [dict create nets [lmap source $sources {string range $source 4 end}] layer $layer box $box]
      }
    } elseif {[string trim $line] ne ""} {
      error "access shorts: line not understood in $report: $line"
    }
  }
  close $file
  return $shorts
}

# Shorts of the whole block in which one net is a fixed upper clock net and
# the other a signal net
proc clock_wire_shorts {fixed_nets report} {
  set block [ord::get_db_block]
  drt::check_drc -output_file $report -marker_name access_shorts
  # The markers stay out of the database that the stage writes
  odb::dbMarkerCategory_destroy [$block findMarkerCategory access_shorts]
  set found {}
  foreach short [drc_shorts $report] {
    set nets [lmap name [dict get $short nets] {$block findNet $name}]
    if {"NULL" in $nets || [llength $nets] != 2} {
      continue
    }
    lassign $nets first second
    if {[dict exists $fixed_nets $first] && ![dict exists $fixed_nets $second]} {
      lappend found [dict create clock $first signal $second box [dict get $short box] layer [dict get $short layer]]
    } elseif {[dict exists $fixed_nets $second] && ![dict exists $fixed_nets $first]} {
      lappend found [dict create clock $second signal $first box [dict get $short box] layer [dict get $short layer]]
    }
  }
  return $found
}

# The cell of the signal net whose pin lies under the short, moved away from
# the nearest pin of the clock net by the cell's width plus the window reach
# (0.6 um) and left PLACED for the legalizer. Returns the moved cells.
proc move_off_clock_wires {shorts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved {}
  foreach short $shorts {
    lassign [dict get $short box] x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set cell "NULL"
    foreach iterm [[dict get $short signal] getITerms] {
      set box [[$iterm getInst] getBBox]
      if {$cx >= [$box xMin] && $cx <= [$box xMax] && $cy >= [$box yMin] && $cy <= [$box yMax]} {
        set cell [$iterm getInst]
        break
      }
    }
    if {$cell eq "NULL" || [$cell getPlacementStatus] in {FIRM LOCKED_FIXED FIXED COVER}} {
      puts "access shorts: no movable cell of [[dict get $short signal] getName] under the short at [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] um"
      continue
    }
    set nearest ""
    foreach iterm [[dict get $short clock] getITerms] {
      set box [$iterm getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $cx)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
    set step [expr {[[$cell getMaster] getWidth] + round(0.6 * $dbu)}]
    set direction [expr {$cx >= [lindex $nearest 1] ? 1 : -1}]
    lassign [$cell getLocation] x y
    $cell setPlacementStatus PLACED
    $cell setLocation [expr {$x + $direction * $step}] $y
    puts "access shorts: [$cell getName] moved [expr {$direction * $step / double($dbu)}] um off [[dict get $short clock] getName], short with [[dict get $short signal] getName] on [dict get $short layer] at [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] um"
    lappend moved $cell
  }
  return $moved
}
