# Upper clock wire against the global route that the signal nets were planned with
#
# The clock-only route draws the upper nets after global routing, so the
# global router counted their tracks only where the drawn wire stays inside
# the net's own global-route guides on that layer. The rest is extra demand
# that the signal route meets without the global router's knowledge. This
# report gives both by layer. It judges nothing.

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(CLOCK_ROUTE_ODB)
source [file join [file dirname [info script]] .. flow clock_wires.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set planned [odb::dbDatabase_create]
odb::read_db $planned $::env(GROUTE_ODB)
set planned_block [[$planned getChip] getBlock]

# Length of a segment outside a set of boxes
proc outside_length {x0 y0 x1 y1 boxes} {
  set horizontal [expr {$y0 == $y1}]
  if {$horizontal} {
    lassign [lsort -integer [list $x0 $x1]] low high
  } else {
    lassign [lsort -integer [list $y0 $y1]] low high
  }
  set spans {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$horizontal && $by0 <= $y0 && $y0 <= $by1} {
      lappend spans [list [expr {max($low, $bx0)}] [expr {min($high, $bx1)}]]
    } elseif {!$horizontal && $bx0 <= $x0 && $x0 <= $bx1} {
      lappend spans [list [expr {max($low, $by0)}] [expr {min($high, $by1)}]]
    }
  }
  set covered 0
  set reached $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    set start [expr {max($start, $reached)}]
    if {$end > $start} {
      incr covered [expr {$end - $start}]
      set reached $end
    }
  }
  return [expr {$high - $low - $covered}]
}

set drawn {}
set unplanned {}
set nets_off 0
set upper [upper_clock_nets $block]
foreach net $upper {
  set planned_net [$planned_block findNet [$net getName]]
  if {$planned_net eq "NULL" || [$net getWire] eq "NULL"} {
    error "[$net getName] has no wire, or no net in $::env(GROUTE_ODB)"
  }
  set guides {}
  foreach guide [$planned_net getGuides] {
    set box [$guide getBox]
    dict lappend guides [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set off 0
  set layer ""
  set previous {}
  foreach op [wire_ops [$net getWire]] {
    switch [lindex $op 0] {
      PATH {
        set layer [[lindex $op 1] getName]
        set previous {}
      }
      JUNCTION {
        set layer [[lindex $op 3] getName]
        set previous {}
      }
      POINT - POINT_EXT {
        lassign $op - - x y
        if {$previous ne ""} {
          lassign $previous x0 y0
          set boxes [expr {[dict exists $guides $layer] ? [dict get $guides $layer] : {}}]
          set length [expr {abs($x - $x0) + abs($y - $y0)}]
          set outside [expr {$length > 0 ? [outside_length $x0 $y0 $x $y $boxes] : 0}]
          dict incr drawn $layer $length
          dict incr unplanned $layer $outside
          incr off $outside
        }
        set previous [list $x $y]
      }
      TECH_VIA {
        set via [lindex $op 2]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
        set previous {}
      }
    }
  }
  if {$off > 0} {
    incr nets_off
  }
}

puts "upper clock nets: [llength $upper], $nets_off with wire outside their global-route guides"
puts [format "%-6s %12s %22s" layer "drawn um" "outside guides um"]
set total 0
set total_off 0
foreach layer [lsort [dict keys $drawn]] {
  set length [dict get $drawn $layer]
  set off [dict get $unplanned $layer]
  incr total $length
  incr total_off $off
  puts [format "%-6s %12.1f %15.1f (%4.1f%%)" $layer [expr {$length / double($dbu)}] [expr {$off / double($dbu)}] \
    [expr {$length > 0 ? 100.0 * $off / $length : 0.0}]]
}
puts [format "%-6s %12.1f %15.1f (%4.1f%%)" all [expr {$total / double($dbu)}] [expr {$total_off / double($dbu)}] \
  [expr {$total > 0 ? 100.0 * $total_off / $total : 0.0}]]
