# wcu abstract placed in a small top level, routed over and beside

set work $::env(ACCEPTANCE_WORK)
file mkdir $work
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(ABSTRACT_LEF)

# Placeholder in the keep-out
# A 30 x 30 um macro with one M1 pin, written here so the check needs nothing
# from the block but its views.
set stream [open $work/monitor.lef w]
puts $stream "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;
MACRO monitor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 30 BY 30 ;
  PIN sense
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M1 ;
        RECT 14.75 14.75 15.25 15.25 ;
    END
  END sense
END monitor
END LIBRARY"
close $stream
read_lef $work/monitor.lef

set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set wcu [$db findMaster wcu]
set width [$wcu getWidth]
set height [$wcu getHeight]

# Top level
# The block sits at a multiple of 0.256 um so its tracks line up with ours.
set margin [expr {20 * 256}]
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip top]
$block setDieArea [odb::Rect x 0 0 $die_x $die_y]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block_inst [odb::dbInst_create $block $wcu u_wcu]
$block_inst setOrigin $margin $margin
$block_inst setPlacementStatus FIRM
set monitor [odb::dbInst_create $block [$db findMaster monitor] u_monitor]
set monitor_x [expr {$margin + $width - 30 * $dbu}]
set monitor_y [expr {$margin + $height - 30 * $dbu}]
$monitor setOrigin $monitor_x $monitor_y
$monitor setPlacementStatus FIRM

proc port {name layer x0 y0 x1 y1} {
  set net [odb::dbNet_create $::block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  return $net
}

# Chip nets on reserved tracks
# Each pin runs 1 um along its track inside the margin. Pins of one track
# width only gave the router cut-spacing errors at the die edge.
set pin_length [expr {1 * $dbu}]
# Every TRACK_STEP-th reserved track is routed, always with the first and last.
set step $::env(TRACK_STEP)
set tracks {}
foreach {layer along} {M6 y M7 x} {
  set length [expr {$along eq "y" ? $height : $width}]
  set ks {}
  for {set k 2} {16 + 64 * $k < $length} {incr k 4} {
    lappend ks $k
  }
  set chosen [lmap index [lsearch -all $ks *] {
    if {$index % $step != 0 && $index != [llength $ks] - 1} continue
    lindex $ks $index
  }]
  foreach k $chosen {
    set centre [expr {$margin + 16 + 64 * $k}]
    set reach $pin_length
    set name chip_${layer}_$k
    if {$along eq "y"} {
      set net [port ${name}_w $layer 0 [expr {$centre - 16}] $reach [expr {$centre + 16}]]
      set far [odb::dbBTerm_create $net ${name}_e]
      set bpin [odb::dbBPin_create $far]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$die_x - $reach}] [expr {$centre - 16}] $die_x [expr {$centre + 16}]
    } else {
      set net [port ${name}_s $layer [expr {$centre - 16}] 0 [expr {$centre + 16}] $reach]
      set far [odb::dbBTerm_create $net ${name}_n]
      set bpin [odb::dbBPin_create $far]
      odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$centre - 16}] [expr {$die_y - $reach}] [expr {$centre + 16}] $die_y
    }
    $far setIoType OUTPUT
    $bpin setPlacementStatus FIRM
    lappend tracks $layer $k
  }
  puts "acceptance: [llength $chosen] of [llength $ks] reserved $layer tracks routed, k from [lindex $chosen 0] to [lindex $chosen end]"
}

# Net to the placeholder, from the north edge above it
# It enters on M7 and ends on the M1 pin, so it must come down through every
# layer inside the keep-out.
set pin_x [expr {16 + 64 * round(($monitor_x + 15 * $dbu - 16) / 64.0)}]
set net [port monitor_sense M7 [expr {$pin_x - 16}] [expr {$die_y - $pin_length}] [expr {$pin_x + 16}] $die_y]
odb::dbITerm_connect [$monitor findITerm sense] $net

# Route
# The global router counts a reserved band between obstructions as less than
# a track, so it sends the chip nets round the block. Each chip net is given
# the guide that a chip owner would: its own track straight across, and the
# placeholder net a column down to its pin. The detailed router then judges
# the openings.
set_routing_layers -signal M2-M7
global_route -verbose -allow_congestion
set half [expr {round(0.3 * $dbu)}]
proc guide {net layer x0 y0 x1 y1} {
  set metal [$::tech findLayer $layer]
  odb::dbGuide_create $net $metal $metal [odb::Rect x $x0 $y0 $x1 $y1] 0
}
foreach {layer k} $tracks {
  set net [$block findNet chip_${layer}_${k}_[expr {$layer eq "M6" ? "w" : "s"}]]
  $net clearGuides
  set centre [expr {$margin + 16 + 64 * $k}]
  if {$layer eq "M6"} {
    guide $net M6 0 [expr {$centre - $half}] $die_x [expr {$centre + $half}]
  } else {
    guide $net M7 [expr {$centre - $half}] 0 [expr {$centre + $half}] $die_y
  }
}
set sense_y [expr {$monitor_y + 15 * $dbu}]
set net [$block findNet monitor_sense]
$net clearGuides
guide $net M7 [expr {$pin_x - $half}] [expr {$sense_y - $half}] [expr {$pin_x + $half}] $die_y
foreach layer {M6 M5 M4 M3 M2} {
  guide $net $layer [expr {$pin_x - $half}] [expr {$sense_y - $half}] [expr {$pin_x + $half}] [expr {$sense_y + $half}]
}
detailed_route -output_drc $work/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Violations
set violations 0
if {[file exists $work/drc.rpt]} {
  set stream [open $work/drc.rpt]
  set report [read $stream]
  close $stream
  set point {\((-?[0-9.]+), (-?[0-9.]+)\)}
  set pattern "violation type: (\[^\n\]*)\n\\s*srcs: (\[^\n\]*)\n\\s*bbox = $point - $point on Layer (\\S+)"
  foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $report] {
    incr violations
    if {$violations <= 20} {
      puts [format "acceptance: %s on %s at block (%.3f, %.3f) to (%.3f, %.3f) um, %s" $type $layer \
        {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {$value - [um $margin]}}] $sources]
    }
  }
  if {$violations != [regexp -all -line {^\s*violation type:} $report]} {
    error "acceptance: unparsed violations in $work/drc.rpt"
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "acceptance: [$net getName] has no route"
  }
}

# Routes
# Each wire and via of a net as {layer x0 y0 x1 y1}, a via as a point on both
# of its layers.
proc wire_segments {net} {
  set segments {}
  if {[$net getWire] eq "NULL"} {
    return $segments
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      lappend segments [list $layer {*}[expr {[llength $last] ? $last : $point}] {*}$point]
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      foreach metal [list [$via getBottomLayer] [$via getTopLayer]] {
        lappend segments [list [$metal getName] {*}$last {*}$last]
      }
      set layer [[$decoder getLayer] getName]
    }
  }
  return $segments
}

# A chip net that steps off its track, into the margin or onto another
# reserved track, routes clean but proves nothing about its own opening.
set strays 0
foreach {layer k} $tracks {
  set name chip_${layer}_${k}_[expr {$layer eq "M6" ? "w" : "s"}]
  set centre [expr {$margin + 16 + 64 * $k}]
  set low $margin
  set high [expr {$margin + ($layer eq "M6" ? $width : $height)}]
  set runs {}
  foreach segment [wire_segments [$block findNet $name]] {
    lassign $segment metal x0 y0 x1 y1
    if {$metal ne $layer} {
      continue
    }
    if {$layer eq "M6" && $y0 == $centre && $y1 == $centre} {
      lappend runs [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    } elseif {$layer eq "M7" && $x0 == $centre && $x1 == $centre} {
      lappend runs [list [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
    }
  }
  set reach $low
  foreach run [lsort -integer -index 0 $runs] {
    lassign $run from to
    if {$from > $reach} {
      break
    }
    set reach [expr {max($reach, $to)}]
  }
  if {$reach < $high} {
    incr strays
    puts [format "acceptance: %s leaves reserved %s track %d (block %s = %.3f um) at block %s = %.3f um" \
      $name $layer $k [expr {$layer eq "M6" ? "y" : "x"}] [um [expr {$centre - $margin}]] \
      [expr {$layer eq "M6" ? "x" : "y"}] [um [expr {$reach - $margin}]]]
  }
}

# The placeholder net must reach every layer from M7 down to M1 inside the
# keep-out. One that comes down outside it and runs in low would miss an
# obstruction there.
proc in_keepout {x y} {
  expr {$x >= $::monitor_x && $x <= $::monitor_x + 30 * $::dbu && $y >= $::monitor_y && $y <= $::monitor_y + 30 * $::dbu}
}
set used {}
set outside {}
foreach segment [wire_segments [$block findNet monitor_sense]] {
  lassign $segment metal x0 y0 x1 y1
  if {[in_keepout $x0 $y0] || [in_keepout $x1 $y1]} {
    dict set used $metal 1
  } elseif {$x0 == $x1 && $y0 == $y1 && $metal ne "M7"} {
    dict set outside [format "%s at block (%.3f, %.3f) um" $metal [um [expr {$x0 - $margin}]] [um [expr {$y0 - $margin}]]] 1
  }
}
foreach place [dict keys $outside] {
  puts "acceptance: monitor_sense changes layer outside the keep-out on $place"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $used $layer]} {
    incr strays
    puts [format "acceptance: monitor_sense has no %s route in the keep-out, block (%.3f, %.3f) to (%.3f, %.3f) um" \
      $layer {*}[lmap value [list $monitor_x $monitor_y [expr {$monitor_x + 30 * $dbu}] [expr {$monitor_y + 30 * $dbu}]] {
        um [expr {$value - $margin}]
      }]]
  }
}

puts "acceptance: [expr {[llength $tracks] / 2}] track nets and the placeholder net, $violations routing violations,\
  $unrouted unrouted, $strays off their track or the keep-out"
if {$violations > 0 || $unrouted > 0 || $strays > 0} {
  puts "FAIL acceptance routing"
  exit 1
}
puts "PASS acceptance routing"
