# wcu abstract: OpenROAD's pins with obstructions of our own

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set die [$block getDieArea]

# OpenROAD carries the floorplan's routing obstructions into the abstract as
# obstructions, which would close the reserved tracks and the keep-out to the
# chip. We keep its header and pins and write the obstructions ourselves.
set draft $::env(ABSTRACT_LEF).draft
write_abstract_lef -bloat_occupied_layers $draft
set stream [open $draft]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
file delete $draft

# Pins and occupied layers
set header {}
set pin_shapes {}
set occupied {}
set in_pin 0
set in_obs 0
set pin_use SIGNAL
set pin_layer ""
foreach line $lines {
  set words [string map {; ""} [string trim $line]]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  }
  if {$in_obs} {
    if {[lindex $words 0] eq "LAYER"} {
      lappend occupied [lindex $words 1]
    }
    continue
  }
  # The M8 straps reach the die edge, so OpenROAD also gives each supply
  # pin edge stubs on M8. The supply pins stay on M9, and M8 is obstructed.
  if {$in_pin && $pin_use in {POWER GROUND} && ([lindex $words 0] eq "LAYER" && [lindex $words 1] ne "M9" || \
      [lindex $words 0] eq "RECT" && $pin_layer ne "M9")} {
    set pin_layer [expr {[lindex $words 0] eq "LAYER" ? [lindex $words 1] : $pin_layer}]
    continue
  }
  lappend header $line
  switch -- [lindex $words 0] {
    PIN {
      set in_pin 1
      set pin_use SIGNAL
    }
    USE {
      set pin_use [lindex $words 1]
    }
    LAYER {
      set pin_layer [lindex $words 1]
    }
    RECT {
      if {!$in_pin || [llength $words] != 5} {
        error "abstract: unexpected line in $draft: $line"
      }
      lappend pin_shapes [list $pin_layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
    }
    POLYGON - VIA {
      error "abstract: unexpected pin geometry in $draft: $line"
    }
    END {
      if {[llength $words] == 2} {
        set in_pin 0
      }
    }
  }
}
if {!$in_obs} {
  error "abstract: no OBS section in $draft"
}

# Openings
# Every routing obstruction of the floorplan marks room left to the chip. A
# reserved-track blockage is one wire wide, and it is widened by the minimum
# spacing on each side, because the router keeps our shapes that far from it.
set routing_layers [lmap layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] ni $occupied} continue
  set layer
}]
set openings [dict create]
set reserved [dict create]
set keepout [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set width [expr {min([$box getDX], [$box getDY])}]
  if {$width == [$layer getWidth]} {
    set grow [$layer getSpacing]
    dict incr reserved $name
  } else {
    set grow 0
    dict incr keepout $name
  }
  set shape [odb::newSetFromRect [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  if {[dict exists $openings $name]} {
    dict set openings $name [odb::orSet [dict get $openings $name] $shape]
  } else {
    dict set openings $name $shape
  }
}
foreach name {M6 M7} {
  if {![dict exists $reserved $name]} {
    error "abstract: no reserved-track blockages on $name in the database"
  }
}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $keepout $name]} {
    error "abstract: no keep-out obstruction on $name in the database"
  }
}

# The obstructions on M6 and M7 get the minimum width as their design-rule
# width, so that the chip's router spaces a wire on a reserved track from them
# as from a minimum-width wire, not at the wide-metal spacing. That holds only
# while our own wires and grid landings there are minimum width, so we stop if
# a non-default rule or a wider grid shape appears.
if {[llength [$block getNonDefaultRules]] > 0} {
  error "abstract: the block has non-default routing rules"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] in {M6 M7} && min([$sbox getDX], [$sbox getDY]) > [$layer getWidth]} {
        error "abstract: [$net getName] has a [$layer getName] shape wider than minimum at\
          [expr {[$sbox xMin] / double($dbu)}] [expr {[$sbox yMin] / double($dbu)}]"
      }
    }
  }
}

# Obstructions
# Each layer is covered up to the die edge, except its openings and a pitch
# around each pin, so that the pins stay accessible.
set digits [expr {int(ceil(log10($dbu)))}]
proc um {value} {
  return [format %.${::digits}f [expr {$value / double($::dbu)}]]
}

set obs_lines [list "  OBS"]
foreach layer $routing_layers {
  set name [$layer getName]
  set cover [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[dict exists $openings $name]} {
    set cover [odb::subtractSet $cover [dict get $openings $name]]
  }
  set pitch [$layer getPitch]
  set pins 0
  foreach shape $pin_shapes {
    lassign $shape pin_layer x0 y0 x1 y1
    if {$pin_layer eq $name} {
      set cover [odb::subtractSet $cover [odb::newSetFromRect [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] \
        [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]]
      incr pins
    }
  }
  set rects [odb::getRectangles $cover]
  if {[llength $rects] == 0} {
    error "abstract: nothing left to obstruct on $name"
  }
  if {$name ni {M6 M7}} {
    lappend obs_lines "    LAYER $name ;"
    foreach rect $rects {
      lappend obs_lines "      RECT [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] ;"
    }
    set written [llength $rects]
  } else {
    # With the kit's USEMINSPACING OBS OFF, OpenROAD's track assignment and
    # maze router space a wire from an obstruction by the rectangle's drawn
    # width, and only its checker reads DESIGNRULEWIDTH. A 0.16 um strip
    # between reserved tracks would close both of them at the wide-metal
    # spacing, so each strip is written as abutting rectangles no wider than a
    # wire.
    set width [$layer getWidth]
    lappend obs_lines "    LAYER $name DESIGNRULEWIDTH [um $width] ;"
    set written 0
    foreach rect $rects {
      lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x0 y0 x1 y1
      if {[$layer getDirection] eq "HORIZONTAL"} {
        for {set y $y0} {$y < $y1} {incr y $width} {
          lappend obs_lines "      RECT [um $x0] [um $y] [um $x1] [um [expr {min($y + $width, $y1)}]] ;"
          incr written
        }
      } else {
        for {set x $x0} {$x < $x1} {incr x $width} {
          lappend obs_lines "      RECT [um $x] [um $y0] [um [expr {min($x + $width, $x1)}]] [um $y1] ;"
          incr written
        }
      }
    }
  }
  puts [format "abstract %-3s %5d obstruction rectangles, %4d pin cut-outs, %4d reserved tracks open" \
    $name $written $pins [expr {[dict exists $reserved $name] ? [dict get $reserved $name] : 0}]]
}
lappend obs_lines "  END" "END $design" "" "END LIBRARY"

set stream [open $::env(ABSTRACT_LEF) w]
puts $stream [join [concat $header $obs_lines] \n]
close $stream

# Read back
# The abstract must load beside the technology LEF with every port as a pin.
set check_db [odb::dbDatabase_create]
odb::read_lef $check_db $::env(TECH_LEF)
set library [odb::read_lef $check_db $::env(ABSTRACT_LEF)]
if {$library eq "NULL"} {
  error "abstract: $::env(ABSTRACT_LEF) does not read back"
}
set master [$library findMaster $design]
if {$master eq "NULL"} {
  error "abstract: no macro $design in $::env(ABSTRACT_LEF)"
}
set ports [llength [$block getBTerms]]
if {[$master getMTermCount] != $ports} {
  error "abstract: [$master getMTermCount] pins in the abstract for $ports ports"
}
set rule_width 0
foreach box [$master getObstructions] {
  if {[$box getDesignRuleWidth] > 0} {
    incr rule_width
  }
}

# Openings as read back
# Every reserved track from the block's track grid must be clear of
# obstruction by half a wire plus the spacing along the whole die, and the
# keep-out, taken from the placement blockage, must be clear on M1 to M7.
set keepout_box {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keepout_box] != 1} {
  error "abstract: [llength $keepout_box] placement blockages in the database, the keep-out is one"
}
lassign [lindex $keepout_box 0] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set faults 0
set open_tracks [dict create]
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$name eq "M6"} {
    lassign [$grid getGridPatternY 0] origin count step
    set length [$die dy]
  } else {
    lassign [$grid getGridPatternX 0] origin count step
    set length [$die dx]
  }
  set band [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set closed [dict create]
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $name} {
      continue
    }
    if {$name eq "M6"} {
      set low [$box yMin]
      set high [$box yMax]
    } else {
      set low [$box xMin]
      set high [$box xMax]
    }
    set first [expr {max(0, int(ceil(double($low - $band - $origin) / $step)))}]
    for {set k $first} {$origin + $k * $step < $high + $band} {incr k} {
      set centre [expr {$origin + $k * $step}]
      if {$k % 4 == 2 && $centre > $low - $band && $centre < $high + $band} {
        dict set closed $k 1
      }
    }
  }
  set total 0
  for {set k 2} {$origin + $k * $step < $length} {incr k 4} {
    incr total
  }
  dict for {k value} $closed {
    incr faults
    if {$faults <= 10} {
      puts "abstract: reserved $name track $k at [um [expr {$origin + $k * $step}]] is obstructed"
    }
  }
  dict set open_tracks $name [expr {$total - [dict size $closed]}]
  puts "abstract $name: [dict get $open_tracks $name] of $total reserved tracks open"
}
foreach box [$master getObstructions] {
  set name [[$box getTechLayer] getName]
  if {$name in {M1 M2 M3 M4 M5 M6 M7} && [$box xMin] < $keepout_x1 && [$box xMax] > $keepout_x0 &&
      [$box yMin] < $keepout_y1 && [$box yMax] > $keepout_y0} {
    incr faults
    puts "abstract: $name obstruction [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] reaches into the keep-out"
  }
}
if {$faults > 0} {
  error "abstract: $faults obstructions over reserved tracks or the keep-out"
}
puts "abstract keep-out [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1] open on M1 to M7"

puts "abstract $::env(ABSTRACT_LEF): $ports pins, [llength [$master getObstructions]] obstruction rectangles\
  ($rule_width with a design-rule width)"
odb::dbDatabase_destroy $check_db
