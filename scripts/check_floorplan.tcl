# Holds a placed wcu database to the floorplan and scan targets

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(PLACED_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc result {item passed figure} {
  if {$passed} {
    puts [format "PASS  %-28s %s" $item $figure]
  } else {
    puts [format "FAIL  %-28s %s" $item $figure]
    incr ::failures
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[lindex $box 0] < $x1 && [lindex $box 2] > $x0 && [lindex $box 1] < $y1 && [lindex $box 3] > $y0}]
}

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# Layer and box of each part of a special wire shape, vias split by layer
proc parts_of {sbox} {
  if {![$sbox isVia]} {
    return [list [list [[$sbox getTechLayer] getName] {*}[box_of $sbox]]]
  }
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  lassign [$sbox getViaXY] x y
  set parts {}
  foreach box [$via getBoxes] {
    lappend parts [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $parts
}

# Layer and centre line of each routed segment of a net, read with the wire
# decoder, because this build's Tcl interface has no dbWire getShapes
set decoder [odb::dbWireDecoder]
proc wire_segments {wire} {
  set decoder $::decoder
  $decoder begin $wire
  set segments {}
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] == 2} {
        lassign $last x0 y0
        lassign $point x1 y1
        lappend segments [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      } else {
        lappend segments [list $layer {*}$point {*}$point]
      }
      set last $point
    }
  }
  return $segments
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Utilization
# Synthesized cell area comes from the netlist that the floorplan was built
# from, so scan, repair and taps do not count.
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set netlist [open $::env(SYNTH_NETLIST)]
set cell_area 0.0
set master_area {}
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> name]} {
    continue
  }
  if {![dict exists $master_area $name]} {
    set master [[ord::get_db] findMaster $name]
    dict set master_area $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + [dict get $master_area $name]}]
}
close $netlist
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
result utilization [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; target %s +- %s)" \
    $utilization $cell_area $macro_area $core_area $target $tolerance]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "      placed utilization          %.1f%% (placed cells %.0f um2)" \
  [expr {100.0 * ($placed_area + $macro_area) / $core_area}] $placed_area]

# Keep-out
# 30 x 30 um at the north-east corner: no rows, cells or pins, no shapes on
# M1 to M7, a placement blockage and a routing blockage on each of M1 to M7.
set keepout [list [expr {$die_x1 - [um 30]}] [expr {$die_y1 - [um 30]}] $die_x1 $die_y1]
set low_layers {M1 M2 M3 M4 M5 M6 M7}

# A cell's rails overhang its outline by half their width, so the metal of
# every cell near the box is checked as well as its outline.
proc cell_metal {inst} {
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set flip_x [expr {[$inst getOrient] in {MY R180}}]
  set flip_y [expr {[$inst getOrient] in {MX R180}}]
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    set left [expr {$flip_x ? $x1 - [$box xMax] : $x0 + [$box xMin]}]
    set right [expr {$flip_x ? $x1 - [$box xMin] : $x0 + [$box xMax]}]
    set bottom [expr {$flip_y ? $y1 - [$box yMax] : $y0 + [$box yMin]}]
    set top [expr {$flip_y ? $y1 - [$box yMin] : $y0 + [$box yMax]}]
    lappend shapes [list [$layer getName] $left $bottom $right $top]
  }
  return $shapes
}

lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set near [um 1]
set intruders {}
foreach inst [$block getInsts] {
  set box [box_of [$inst getBBox]]
  if {[overlaps $keepout {*}$box]} {
    lappend intruders [$inst getName]
  } elseif {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock] &&
            [overlaps $box [expr {$keepout_x0 - $near}] [expr {$keepout_y0 - $near}] $keepout_x1 $keepout_y1]} {
    foreach shape [cell_metal $inst] {
      if {[lindex $shape 0] in $low_layers && [overlaps $keepout {*}[lrange $shape 1 4]]} {
        lappend intruders "[$inst getName] [lindex $shape 0]"
        break
      }
    }
  }
}
foreach row [$block getRows] {
  if {[overlaps $keepout {*}[box_of [$row getBBox]]]} {
    lappend intruders "row [$row getName]"
  }
}
result "keep-out cells" [expr {[llength $intruders] == 0}] "[llength $intruders] inside [lrange $intruders 0 4]"

set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      foreach part [parts_of $shape] {
        if {[lindex $part 0] in $low_layers && [overlaps $keepout {*}[lrange $part 1 4]]} {
          lappend shapes "[$net getName] [lindex $part 0]"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach segment [wire_segments $wire] {
      if {[lindex $segment 0] in $low_layers && [overlaps $keepout {*}[lrange $segment 1 4]]} {
        lappend shapes "[$net getName] [lindex $segment 0]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getName] in $low_layers && [overlaps $keepout {*}[box_of $shape]]} {
        lappend shapes "pin [$bterm getName]"
      }
    }
  }
}
result "keep-out shapes M1-M7" [expr {[llength $shapes] == 0}] "[llength $shapes] inside [lrange $shapes 0 4]"

proc covers {box area} {
  return [expr {[lindex $box 0] <= [lindex $area 0] && [lindex $box 1] <= [lindex $area 1] &&
                [lindex $box 2] >= [lindex $area 2] && [lindex $box 3] >= [lindex $area 3]}]
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [box_of [$blockage getBBox]] $keepout]} {
    set placement_blocked 1
  }
}
set routing_blocked {}
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {[$layer getName] in $low_layers && [covers [box_of [$obstruction getBBox]] $keepout]} {
    lappend routing_blocked [$layer getName]
  }
}
set missing [lmap layer $low_layers {expr {$layer in $routing_blocked ? [continue] : $layer}}]
result "keep-out blockages" [expr {$placement_blocked && [llength $missing] == 0}] \
  "placement [expr {$placement_blocked ? "yes" : "no"}], routing missing on: [expr {[llength $missing] ? $missing : "none"}]"

# Pin sides
set sides {
  rd0_* west rd1_* west cm_* west
  fd_* east
  s_axil_* south pwr_fail south clk south clk_reg south rst_n south rst_reg_n south
  scan_en south scan_in* south scan_out* south
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern wanted} $sides {
    if {[string match $pattern $name]} {
      set side $wanted
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    switch $side {
      west {set good [expr {[$box xMin] == 0}]}
      east {set good [expr {[$box xMax] == $die_x1}]}
      south {set good [expr {[$box yMin] == 0}]}
      default {set good 0}
    }
    if {!$good} {
      lappend misplaced $name
    }
    incr counted
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (no pin)"
  }
}
result "pin sides" [expr {[llength $misplaced] == 0}] "$counted pins, [llength $misplaced] off their side [lrange $misplaced 0 4]"

# Macros
# The plan's lower-left corners and orientations, before snapping; a macro
# may sit up to 0.1 um off.
set plan {
  fakeram_256x128 {
    {27.4 2.0 R180} {65.6 2.0 MX} {86.46 2.0 R180} {124.7 2.0 MX}
    {27.4 149.5 MY} {65.6 149.5 R0} {86.46 149.5 MY} {124.7 149.5 R0}
  }
  fakeram7_2048x39 {
    {151.7 4.0 R0} {184.1 4.0 R0}
  }
}
dict for {master_name places} $plan {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != [llength $places]} {
    result "macros $master_name" 0 "[llength $names] found, [llength $places] planned"
    continue
  }
  foreach name $names place $places {
    lassign $place x y orient
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set dx [expr {abs([$box xMin] - [um $x])}]
    set dy [expr {abs([$box yMin] - [um $y])}]
    set good [expr {$dx <= [um 0.1] && $dy <= [um 0.1] && [$inst getOrient] eq $orient && [$inst isFixed]}]
    result "macro $name" $good \
      "at ([microns [$box xMin]], [microns [$box yMin]]) [$inst getOrient] [$inst getPlacementStatus], planned ($x, $y) $orient"
  }
}

# Padding
# Each scan flop and each cell of four or more inputs must carry the padding
# mark, and no other cell may sit within one site of its sides.
proc input_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set unmarked {}
set needing 0
set by_row {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set padded [expr {[odb::dbIntProperty_find $inst padding] ne "NULL"}]
  if {[string match SDF* [$master getName]] || [input_count $master] >= 4} {
    incr needing
    if {!$padded} {
      lappend unmarked [$inst getName]
    }
  }
  dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}
set crowded {}
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  for {set i 1} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells [expr {$i - 1}]] - left_end left_padded left_name
    lassign [lindex $cells $i] right_start - right_padded right_name
    if {($left_padded || $right_padded) && $right_start - $left_end < $site_width} {
      lappend crowded "$left_name|$right_name"
    }
  }
}
result "padding marks" [expr {[llength $unmarked] == 0}] "$needing cells need it, [llength $unmarked] unmarked [lrange $unmarked 0 4]"
result "padding kept" [expr {[llength $crowded] == 0}] "[llength $crowded] padded cells with a neighbour closer than one site [lrange $crowded 0 2]"

# Routing layers
# Signals run on M1 to M7 and supplies on M8 and M9 only. The global
# router's signal layers come from the flow settings.
set max_signal $::env(MAX_ROUTING_LAYER)
set max_level [[$tech findLayer $max_signal] getRoutingLevel]
set high_signal {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach segment [wire_segments $wire] {
      if {[[$tech findLayer [lindex $segment 0]] getRoutingLevel] > 7} {
        lappend high_signal [$net getName]
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend high_signal "pin [$bterm getName]"
      }
    }
  }
}
result "signal layers" [expr {$max_level <= 7 && [llength $high_signal] == 0}] \
  "router limit $max_signal, [llength $high_signal] signal shapes above M7 [lrange $high_signal 0 4]"

set supply_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend supply_layers "pin:[[$shape getTechLayer] getName]"
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set mesh [expr {"M8" in $supply_layers && "M9" in $supply_layers && "pin:M9" in $supply_layers}]
result "supply mesh and pins" $mesh "$supply_layers"

# Reserved tracks
# Every M6 track k at y = 0.016 + 0.064k and M7 track k at x = 0.016 + 0.064k
# with k mod 4 = 2 needs a blockage along the whole die, and no shape of ours
# may come closer than 0.048 um to its centre line.
set pitch [um 0.256]
set first [um 0.144]
set clearance [um 0.048]
foreach {layer_name across length} [list M6 $die_y1 $die_x1 M7 $die_x1 $die_y1] {
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {$layer_name eq "M6"}]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    if {$horizontal && [$box xMin] <= 0 && [$box xMax] >= $length} {
      dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
    } elseif {!$horizontal && [$box yMin] <= 0 && [$box yMax] >= $length} {
      dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set tracks 0
  set open 0
  for {set centre $first} {$centre < $across} {incr centre $pitch} {
    incr tracks
    if {![dict exists $blocked $centre]} {
      incr open
    }
  }
  result "reserved $layer_name blockages" [expr {$open == 0}] "$tracks tracks, $open without a blockage"

  set on_track 0
  set checked 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        foreach part [parts_of $shape] {
          if {[lindex $part 0] ne $layer_name} {
            continue
          }
          incr checked
          lassign $part - x0 y0 x1 y1
          set low [expr {$horizontal ? $y0 : $x0}]
          set high [expr {$horizontal ? $y1 : $x1}]
          set k [expr {($low - $clearance - $first + $pitch - 1) / $pitch}]
          set centre [expr {$first + max(0, $k) * $pitch}]
          if {$centre - $clearance < $high && $centre + $clearance > $low} {
            incr on_track
          }
        }
      }
    }
  }
  result "reserved $layer_name clear" [expr {$on_track == 0}] "$checked supply shapes on $layer_name, $on_track on a reserved track"
}

# Scan
# Every flop but the synchronizers is a scan flop. A synchronizer's first
# stage takes an asynchronous port within two gates, and its second stage
# takes the first within three, since repair may buffer the net between them. When chains are stitched, each runs from
# scan_in[i] to scan_out[i] through at most 800 flops of one clock, every
# scan flop sits on exactly one chain, and no chain ends on a synchronizer.
proc flops_near {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_near [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set sync_flops {}
foreach port {rst_n rst_reg_n pwr_fail} {
  foreach first [flops_near [[$block findBTerm $port] getNet] 2] {
    lappend sync_flops $first {*}[flops_near [[$first getFirstOutput] getNet] 3]
  }
}
set sync_flops [lsort -unique $sync_flops]

set scan_flops {}
set unscanned {}
set scanned_sync {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    dict set scan_flops $inst 0
    if {$inst in $sync_flops} {
      lappend scanned_sync [$inst getName]
    }
  } elseif {[string match DFF* $name] && $inst ni $sync_flops} {
    lappend unscanned [$inst getName]
  }
}
result "scan flops" [expr {[llength $unscanned] == 0 && [llength $scanned_sync] == 0 && [dict size $scan_flops] > 0}] \
  "[dict size $scan_flops] scan, [llength $sync_flops] synchronizer flops, [llength $unscanned] other plain [lrange $unscanned 0 4], [llength $scanned_sync] synchronizers scanned"

proc clock_root {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    return ""
  }
  set inst [$driver getInst]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL"} {
    return [clock_root [$clock getNet]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [clock_root [$iterm getNet]]
    }
  }
  return ""
}

# Follows a net through buffers and inverters to the scan inputs it feeds.
# Hold repair can put a dozen delay cells on a shift path.
proc next_scan {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend found {*}[next_scan [[$inst getFirstOutput] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst getFirstOutput] getNet] $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set stitched 0
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < 20} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_port "scan_out\[$chain\]"
  set net [$port getNet]
  set members 0
  set clocks {}
  set last ""
  set next [next_scan $net 16]
  while {[llength $next] == 1} {
    set inst [lindex $next 0]
    if {[dict get $scan_flops $inst] != 0} {
      lappend chain_faults "chain $chain loops at [$inst getName]"
      break
    }
    dict set scan_flops $inst [expr {$chain + 1}]
    incr members
    lappend clocks [clock_root [[$inst findITerm CLK] getNet]]
    set last $inst
    set next [next_scan [[$inst findITerm QN] getNet] 16]
  }
  if {$members == 0} {
    continue
  }
  incr stitched
  lappend lengths $members
  if {[llength $next] > 1} {
    lappend chain_faults "chain $chain forks after [$last getName]"
  }
  if {![reaches_port [[$last findITerm QN] getNet] $out_port 16]} {
    lappend chain_faults "chain $chain does not end on $out_port"
  }
  if {[llength [lsort -unique $clocks]] != 1} {
    lappend chain_faults "chain $chain mixes clocks [lsort -unique $clocks]"
  }
  if {$members > 800} {
    lappend chain_faults "chain $chain holds $members flops"
  }
}
if {$stitched == 0} {
  result "scan chains" 0 "no chain is stitched"
} else {
  set loose [llength [lmap {inst chain} $scan_flops {expr {$chain == 0 ? $inst : [continue]}}]]
  if {$loose > 0} {
    lappend chain_faults "$loose scan flops on no chain"
  }
  result "scan chains" [expr {[llength $chain_faults] == 0 && $stitched == 20}] \
    "$stitched stitched, longest [tcl::mathfunc::max {*}$lengths] flops; [expr {[llength $chain_faults] ? [lrange $chain_faults 0 4] : "no faults"}]"
}

if {$failures > 0} {
  puts "floorplan check: $failures items failed"
  exit 1
}
puts "floorplan check: every item passed"
