# Guides of the clock nets above the leaf level
#
# The global router leaves a few of the long upper nets partly on M2 to M5
# (the root and two level-1 nets gave 164 um of the 280 um in run route-03).
# Such a net gets new guides: an M6 run along the driver's row to each sink's
# column, an M7 run along that column to the sink, and a via stack over every
# pin. Nets that the router kept on M6 and M7 keep their guides. Guides one
# track wide on every upper net made the router jog more (89 um below M6
# against 19 um with these).

set guide_block [ord::get_db_block]
set guide_tech [ord::get_db_tech]
set guide_half [expr {round(0.3 * [$guide_block getDbUnitsPerMicron])}]
set guide_reach [expr {2 * [$guide_block getDbUnitsPerMicron]}]

proc pin_point {shape} {
  return [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
}

proc add_guide {net level x0 y0 x1 y1} {
  set layer [$::guide_tech findRoutingLayer $level]
  set h $::guide_half
  odb::dbGuide_create $net $layer $layer \
    [odb::Rect x [expr {min($x0, $x1) - $h}] [expr {min($y0, $y1) - $h}] [expr {max($x0, $x1) + $h}] [expr {max($y0, $y1) + $h}]] 0
}

# Upper nets: driven by a branch, level, root or trunk buffer of the tree, or
# by a clock port
set rewritten 0
foreach net [$guide_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  set source {}
  if {$driver ne "NULL" && [regexp {^clock_tree_(branch|top|trunk)_} [[$driver getInst] getName]]} {
    set source [pin_point [$driver getBBox]]
  } elseif {$driver eq "NULL" && [llength [$net getBTerms]] == 1} {
    set source [pin_point [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]]
  } else {
    continue
  }
  set low 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getRoutingLevel] < 6 && max([$box dx], [$box dy]) > $guide_reach} {
      set low 1
    }
  }
  if {!$low} {
    continue
  }

  $net clearGuides
  lassign $source dx dy
  for {set level 1} {$level <= 7} {incr level} {
    add_guide $net $level $dx $dy $dx $dy
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [pin_point [$iterm getBBox]] sx sy
    for {set level 1} {$level <= 7} {incr level} {
      add_guide $net $level $sx $sy $sx $sy
    }
    add_guide $net 6 $dx $dy $sx $dy
    add_guide $net 7 $sx $dy $sx $sy
  }
  incr rewritten
}
puts "clock nets above the leaf level with new M6 and M7 guides: $rewritten"
