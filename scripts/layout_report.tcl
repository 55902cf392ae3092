# Clock wiring, reserved tracks and keep-out of a routed wcu database

set started [clock seconds]
set lines {}

proc say {text} {
  puts $text
  lappend ::lines $text
}

proc write_report {} {
  file mkdir [file dirname $::report_file]
  set file [open $::report_file w]
  puts $file [join $::lines \n]
  close $file
}

proc give_up {reason} {
  say "layout report: cannot run, $reason"
  write_report
  exit 2
}

set database [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : ""}]
if {[info exists ::env(LAYOUT_REPORT)] && $::env(LAYOUT_REPORT) ne ""} {
  set report_file $::env(LAYOUT_REPORT)
} elseif {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
  set report_file $::env(REPORT_DIR)/layout_report.rpt
} else {
  set report_file [file join [file dirname $database] layout_report.rpt]
}
file delete -force $report_file
if {$database eq ""} {
  give_up "FINAL_ODB names no database"
}
if {![file isfile $database]} {
  give_up "no database at $database"
}

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $database
if {[info exists ::env(LAYOUT_CASE)] && $::env(LAYOUT_CASE) ne ""} {
  say "case: $::env(LAYOUT_CASE)"
  source $::env(LAYOUT_CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc result {item passed figure} {
  if {$passed} {
    say [format "PASS  %-30s %s" $item $figure]
  } else {
    say [format "FAIL  %-30s %s" $item $figure]
    incr ::failures
  }
}

say "layout report of [$block getName], $database"
say "die [microns [$die dx]] x [microns [$die dy]] um"

# Metal shapes
# A shape is {level x0 y0 x1 y1}, level being the routing level (1 for M1).
# Cut layers are left out, because every cut has metal on both sides.
for {set level 1} {$level <= 9} {incr level} {
  set layer [$tech findLayer M$level]
  if {$layer eq "NULL" || [$layer getRoutingLevel] != $level} {
    give_up "the technology has no routing layer M$level"
  }
}

proc metal_parts {boxes} {
  set parts {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
      continue
    }
    lappend parts [list [$layer getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $parts
}

set via_parts {}
proc via_parts {via x y} {
  if {![dict exists $::via_parts $via]} {
    dict set ::via_parts $via [metal_parts [$via getBoxes]]
  }
  set parts {}
  foreach part [dict get $::via_parts $via] {
    lassign $part level x0 y0 x1 y1
    lappend parts [list $level [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
  }
  return $parts
}

# Wire decoding
# Lengths are taken along the centre lines. A segment's metal is its centre
# line widened to the wire width and extended by the point extensions (half
# the width unless the point gives its own), as odb draws it. Patches are
# read from the wire's raw data, because the decoder's rectangle call does
# not reach Tcl.
set decoder [odb::dbWireDecoder]
foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT RULE END_DECODE} {
  set wire_op($op) [set ::odb::dbWireDecoder_$op]
}

proc decode_wire {wire} {
  global wire_op
  set segments {}
  set shapes {}
  $::decoder begin $wire
  set level 0
  set width 0
  set previous {}
  while {1} {
    set op [$::decoder next]
    if {$op == $wire_op(END_DECODE)} {
      break
    }
    if {$op == $wire_op(POINT) || $op == $wire_op(POINT_EXT)} {
      if {$op == $wire_op(POINT_EXT)} {
        lassign [$::decoder getPoint_ext] x y extension
      } else {
        lassign [$::decoder getPoint] x y
        set extension [expr {$width / 2}]
      }
      if {$previous ne ""} {
        lassign $previous x0 y0 extension0
        lappend segments [list $level $x0 $y0 $x $y]
        set half [expr {$width / 2}]
        if {$x == $x0 && $y == $y0} {
          set half [expr {max($half, $extension0, $extension)}]
          lappend shapes [list $level [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] wire]
        } elseif {$y == $y0} {
          set left [expr {$x0 <= $x ? $x0 - $extension0 : $x - $extension}]
          set right [expr {$x0 <= $x ? $x + $extension : $x0 + $extension0}]
          lappend shapes [list $level $left [expr {$y - $half}] $right [expr {$y + $half}] wire]
        } elseif {$x == $x0} {
          set bottom [expr {$y0 <= $y ? $y0 - $extension0 : $y - $extension}]
          set top [expr {$y0 <= $y ? $y + $extension : $y0 + $extension0}]
          lappend shapes [list $level [expr {$x - $half}] $bottom [expr {$x + $half}] $top wire]
        } else {
          lappend shapes [list $level [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
            [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}] wire]
        }
      }
      set previous [list $x $y $extension]
    } elseif {$op == $wire_op(TECH_VIA) || $op == $wire_op(VIA)} {
      set via [expr {$op == $wire_op(TECH_VIA) ? [$::decoder getTechVia] : [$::decoder getVia]}]
      lassign $previous x y
      foreach part [via_parts $via $x $y] {
        lappend shapes [list {*}$part via]
      }
      set level [[$::decoder getLayer] getRoutingLevel]
      set width [[$::decoder getLayer] getWidth]
      set previous [list $x $y [expr {$width / 2}]]
    } elseif {$op == $wire_op(RECT)} {
      set id [$::decoder getJunctionId]
      lassign $previous x y
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] dx0 dy0 dx1 dy1
      lappend shapes [list $level [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
        [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}] patch]
    } elseif {$op == $wire_op(RULE)} {
      set width [[$::decoder getRule] getWidth]
    } elseif {$op in [list $wire_op(PATH) $wire_op(JUNCTION) $wire_op(SHORT) $wire_op(VWIRE)]} {
      set level [[$::decoder getLayer] getRoutingLevel]
      set width [[$::decoder getLayer] getWidth]
      set previous {}
    }
  }
  return [list $segments $shapes]
}

# Clock network
# Any core cell with one input and one output passes the clock on, so the
# tree builder's delay cells do too. The tree builder also hangs dummy loads
# on nets to balance them: cells whose output drives nothing. They end the
# network like sinks.
proc signal_terms {master io} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $io} {
      incr count
    }
  }
  return $count
}

proc driven_net {inst} {
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    return NULL
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    return NULL
  }
  return $net
}

set cell_role {}
proc cell_role {master} {
  if {![dict exists $::cell_role $master]} {
    if {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
      set role gate
    } elseif {[$master getType] eq "CORE" && [signal_terms $master INPUT] == 1 && [signal_terms $master OUTPUT] == 1} {
      set role buffer
    } elseif {[$master isBlock]} {
      set role sram
    } else {
      set role cell
    }
    dict set ::cell_role $master $role
  }
  return [dict get $::cell_role $master]
}

set clock_nets {}
set sink_count {flop 0 sram 0 dummy 0 other 0}
set other_sinks {}
set gates 0
set buffers 0
set queue {}
foreach port {clk clk_reg} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    give_up "no clock port $port"
  }
  lappend queue [$bterm getNet]
}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets $net]} {
    continue
  }
  set sinks 0
  set dummies 0
  set forward 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set role [cell_role [$inst getMaster]]
    set pin [[$iterm getMTerm] getName]
    if {$role eq "gate" && $pin eq "CLK" || $role eq "buffer"} {
      set next [driven_net $inst]
      if {$next ne "NULL"} {
        incr forward
        lappend queue $next
        incr [expr {$role eq "gate" ? "gates" : "buffers"}]
        continue
      }
      dict incr sink_count dummy
      incr dummies
      continue
    } elseif {$role eq "sram"} {
      dict incr sink_count sram
    } elseif {$role eq "cell" && $pin eq "CLK"} {
      dict incr sink_count flop
    } else {
      dict incr sink_count other
      lappend other_sinks "[$inst getName]/$pin"
    }
    incr sinks
  }
  set driver [$net getFirstOutput]
  set from_cell [expr {$driver ne "NULL" && [cell_role [[$driver getInst] getMaster]] in {gate buffer}}]
  set leaf [expr {$from_cell && $sinks + $dummies > 0 && $forward == 0}]
  dict set clock_nets $net [list $leaf [expr {$sinks > 0 && $forward > 0}]]
}

set leaf_count 0
set mixed {}
dict for {net role} $clock_nets {
  incr leaf_count [lindex $role 0]
  if {[lindex $role 1]} {
    lappend mixed [$net getName]
  }
}
set untraced {}
set unmarked 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets $net]} {
    lappend untraced [$net getName]
  }
}
dict for {net role} $clock_nets {
  if {[$net getSigType] ne "CLOCK"} {
    incr unmarked
  }
}

say ""
say "Clock network"
say "  [dict size $clock_nets] nets from clk and clk_reg through $buffers buffers and inverters and $gates clock gates"
say "  $leaf_count leaf nets, [expr {[dict size $clock_nets] - $leaf_count}] above the leaf level"
say "  [llength $mixed] nets drive sinks as well as further buffers or gates, and count as above the leaf level\
  [join [lrange $mixed 0 4] ", "]"
say "  sinks: [dict get $sink_count flop] flop clock pins, [dict get $sink_count sram] SRAM clock pins,\
  [dict get $sink_count dummy] dummy loads, [dict get $sink_count other] other loads [lrange $other_sinks 0 4]"
say "  $unmarked network nets not marked CLOCK, [llength $untraced] nets marked CLOCK but not on the network\
  [join [lrange $untraced 0 4] ", "]"
if {[dict size $clock_nets] <= 2 || [dict get $sink_count flop] == 0} {
  give_up "no clock network found beyond the ports"
}

# Pin access
# Wire below M6 on a net above the leaf level is pin access over the part of
# its centre line within 1 um of one of the net's pins. A via landing or
# patch below M6 is pin access if it comes within 1 um of a pin.
set reach [um 1]

proc net_pins {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      set rect [lindex $geometry 1]
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Length of a straight centre line within reach of the pins
proc access_length {pins x0 y0 x1 y1} {
  set horizontal [expr {$y0 == $y1}]
  set low [expr {$horizontal ? min($x0, $x1) : min($y0, $y1)}]
  set high [expr {$horizontal ? max($x0, $x1) : max($y0, $y1)}]
  set intervals {}
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    if {$horizontal} {
      set gap [expr {max(0, $py0 - $y0, $y0 - $py1)}]
      set from $px0
      set to $px1
    } else {
      set gap [expr {max(0, $px0 - $x0, $x0 - $px1)}]
      set from $py0
      set to $py1
    }
    if {$gap > $::reach} {
      continue
    }
    set spread [expr {sqrt(double($::reach) * $::reach - double($gap) * $gap)}]
    set from [expr {max($low, $from - $spread)}]
    set to [expr {min($high, $to + $spread)}]
    if {$from < $to} {
      lappend intervals [list $from $to]
    }
  }
  set covered 0.0
  set end -inf
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval from to
    set from [expr {max($from, $end)}]
    if {$to > $from} {
      set covered [expr {$covered + $to - $from}]
      set end $to
    }
  }
  return $covered
}

proc near_pin {pins x0 y0 x1 y1} {
  foreach pin $pins {
    lassign $pin px0 py0 px1 py1
    set dx [expr {max(0, $px0 - $x1, $x0 - $px1)}]
    set dy [expr {max(0, $py0 - $y1, $y0 - $py1)}]
    if {double($dx) * $dx + double($dy) * $dy <= double($::reach) * $::reach} {
      return 1
    }
  }
  return 0
}

# Clock wire by layer
foreach kind {leaf upper} {
  for {set level 1} {$level <= 9} {incr level} {
    set length($kind,$level) 0
  }
}
set access_total 0.0
set fault_total 0.0
set faulted {}
set faulted_mixed 0
set unrouted {}
set routed_clock 0
dict for {net role} $clock_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
    continue
  }
  incr routed_clock
  lassign [decode_wire $wire] segments shapes
  set kind [expr {[lindex $role 0] ? "leaf" : "upper"}]
  foreach segment $segments {
    lassign $segment level x0 y0 x1 y1
    incr length($kind,$level) [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  if {$kind eq "leaf"} {
    continue
  }
  set pins [net_pins $net]
  set fault 0.0
  set loose 0
  foreach segment $segments {
    lassign $segment level x0 y0 x1 y1
    if {$level >= 6} {
      continue
    }
    set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set access [expr {$x0 == $x1 || $y0 == $y1 ? [access_length $pins $x0 $y0 $x1 $y1] : 0.0}]
    set access_total [expr {$access_total + $access}]
    set fault [expr {$fault + $run - $access}]
  }
  foreach shape $shapes {
    lassign $shape level x0 y0 x1 y1 shape_kind
    if {$level < 6 && $shape_kind ne "wire" && ![near_pin $pins $x0 $y0 $x1 $y1]} {
      incr loose
    }
  }
  if {round($fault) > 0 || $loose > 0} {
    set fault_total [expr {$fault_total + $fault}]
    incr faulted_mixed [lindex $role 1]
    lappend faulted [format "%s (%s um, %d landings or patches)" [$net getName] [microns $fault] $loose]
  }
}
if {$routed_clock == 0} {
  give_up "no clock net has a routed wire"
}

say ""
say "Clock wire length (um)"
say [format "  %-6s %12s %14s" layer leaf "above leaf"]
set leaf_sum 0
set upper_sum 0
for {set level 1} {$level <= 9} {incr level} {
  say [format "  %-6s %12s %14s" M$level [microns $length(leaf,$level)] [microns $length(upper,$level)]]
  incr leaf_sum $length(leaf,$level)
  incr upper_sum $length(upper,$level)
}
say [format "  %-6s %12s %14s" total [microns $leaf_sum] [microns $upper_sum]]
set low_sum 0
for {set level 1} {$level <= 5} {incr level} {
  incr low_sum $length(upper,$level)
}
say "  above the leaf level below M6: [microns $low_sum] um, of which [microns $access_total] um pin access\
  and [microns $fault_total] um outside it, on [llength $faulted] nets ($faulted_mixed of them also drive sinks)"
say "  $routed_clock of [dict size $clock_nets] clock nets routed"

# Block shapes
# Routing obstructions are left out. The floorplan's obstructions are the
# reservation of the tracks and the keep-out, not shapes of the block.
set keepout [list [expr {[$die xMax] - [um 30]}] [expr {[$die yMax] - [um 30]}] [$die xMax] [$die yMax]]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set track_first [um [expr {0.016 + 0.064 * 2}]]
set track_pitch [um [expr {0.064 * 4}]]
set clearance [um 0.048]
foreach level {6 7} {
  set reserved_count($level) 0
  set reserved_kinds($level) {}
  set reserved_examples($level) {}
  set checked($level) 0
}
set keepout_count 0
set keepout_kinds {}
set keepout_examples {}

# Reserved tracks
# An edge exactly 0.048 um from a reserved centre line is legal, as is a
# minimum-width wire on the next track, so both comparisons are strict.
proc on_reserved {low high limit} {
  set index [expr {($low - $::clearance - $::track_first) / $::track_pitch + 1}]
  set centre [expr {$::track_first + max(0, $index) * $::track_pitch}]
  return [expr {$centre < $high + $::clearance && $centre < $limit}]
}

proc tally {shape owner} {
  lassign $shape level x0 y0 x1 y1 kind
  if {$level == 6 || $level == 7} {
    incr ::checked($level)
    if {$level == 6 ? [on_reserved $y0 $y1 [$::die yMax]] : [on_reserved $x0 $x1 [$::die xMax]]} {
      incr ::reserved_count($level)
      dict incr ::reserved_kinds($level) $kind
      if {[llength $::reserved_examples($level)] < 5} {
        lappend ::reserved_examples($level) "$owner $kind ([microns $x0] [microns $y0] [microns $x1] [microns $y1])"
      }
    }
  }
  if {$level <= 7 && $x0 < $::keepout_x1 && $x1 > $::keepout_x0 && $y0 < $::keepout_y1 && $y1 > $::keepout_y0} {
    incr ::keepout_count
    dict incr ::keepout_kinds $kind
    if {[llength $::keepout_examples] < 5} {
      lappend ::keepout_examples "$owner M$level $kind ([microns $x0] [microns $y0] [microns $x1] [microns $y1])"
    }
  }
}

# Net wires and special wires
set routed_nets 0
set unwired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    foreach shape [lindex [decode_wire $wire] 1] {
      tally $shape [$net getName]
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![$net isSpecial]} {
    incr unwired
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lassign [$sbox getViaXY] x y
        set parts [via_parts $via $x $y]
      } else {
        set parts [metal_parts [list $sbox]]
      }
      foreach part $parts {
        tally [list {*}$part special] [$net getName]
      }
    }
  }
}
if {$routed_nets == 0} {
  give_up "no net has a routed wire"
}

# Block pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach part [metal_parts [$bpin getBoxes]] {
      tally [list {*}$part pin] "pin [$bterm getName]"
    }
  }
}

# Cell and macro shapes
# Only instances with metal on M6 or M7 or near the keep-out are placed. The
# placed outline must match the instance's box, so a wrong orientation
# formula stops the report instead of moving shapes.
set master_shapes {}
proc master_shapes {master} {
  if {![dict exists $::master_shapes $master]} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set parts [lmap part [metal_parts $boxes] {expr {[lindex $part 0] <= 7 ? $part : [continue]}}]
    set upper 0
    set overhang 0
    foreach part $parts {
      lassign $part level x0 y0 x1 y1
      if {$level >= 6} {
        set upper 1
      }
      set overhang [expr {max($overhang, -$x0, -$y0, $x1 - [$master getWidth], $y1 - [$master getHeight])}]
    }
    dict set ::master_shapes $master [list $upper $overhang $parts]
  }
  return [dict get $::master_shapes $master]
}

proc place_point {orient ox oy x y} {
  switch $orient {
    R0 {return [list [expr {$ox + $x}] [expr {$oy + $y}]]}
    R90 {return [list [expr {$ox - $y}] [expr {$oy + $x}]]}
    R180 {return [list [expr {$ox - $x}] [expr {$oy - $y}]]}
    R270 {return [list [expr {$ox + $y}] [expr {$oy - $x}]]}
    MY {return [list [expr {$ox - $x}] [expr {$oy + $y}]]}
    MYR90 {return [list [expr {$ox - $y}] [expr {$oy - $x}]]}
    MX {return [list [expr {$ox + $x}] [expr {$oy - $y}]]}
    MXR90 {return [list [expr {$ox + $y}] [expr {$oy + $x}]]}
  }
  give_up "unknown orientation $orient"
}

proc place_box {orient ox oy x0 y0 x1 y1} {
  lassign [place_point $orient $ox $oy $x0 $y0] ax ay
  lassign [place_point $orient $ox $oy $x1 $y1] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

set transformed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [master_shapes $master] upper overhang parts
  if {[llength $parts] == 0} {
    continue
  }
  set box [$inst getBBox]
  set near [expr {[$box xMin] - $overhang < $keepout_x1 && [$box xMax] + $overhang > $keepout_x0 &&
                  [$box yMin] - $overhang < $keepout_y1 && [$box yMax] + $overhang > $keepout_y0}]
  if {!$upper && !$near} {
    continue
  }
  set transform [$inst getTransform]
  set orient [$transform getOrient]
  lassign [$transform getOffset] ox oy
  set outline [place_box $orient $ox $oy 0 0 [$master getWidth] [$master getHeight]]
  if {$outline ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    give_up "instance [$inst getName] ($orient) does not map onto its box"
  }
  incr transformed
  foreach part $parts {
    lassign $part level x0 y0 x1 y1
    tally [list $level {*}[place_box $orient $ox $oy $x0 $y0 $x1 $y1] instance] [$inst getName]
  }
}

# Fill
foreach fill [$block getFills] {
  set rect [$fill getRect]
  set level [[$fill getTechLayer] getRoutingLevel]
  if {$level > 0} {
    tally [list $level [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] fill] fill
  }
}

# Blockages, for the record
set blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict incr blockages [$layer getName]
  }
}

say ""
say "Block shapes"
say "  $routed_nets nets routed, $unwired signal nets of two or more pins without a wire"
say "  $transformed instances with shapes on M6 or M7 or near the keep-out"
say "  routing blockages, not counted as shapes: [expr {[dict size $blockages] ? $blockages : "none"}]"
foreach level {6 7} {
  say "  M$level: $checked($level) shapes, $reserved_count($level) on a reserved track\
    [expr {$reserved_count($level) ? $reserved_kinds($level) : ""}]"
  foreach example $reserved_examples($level) {
    say "    $example"
  }
}
say "  keep-out ([microns $keepout_x0] [microns $keepout_y0] [microns $keepout_x1] [microns $keepout_y1]):\
  $keepout_count shapes on M1 to M7 [expr {$keepout_count ? $keepout_kinds : ""}]"
foreach example $keepout_examples {
  say "    $example"
}

say ""
result "clock nets routed" [expr {[llength $unrouted] == 0}] \
  "[dict size $clock_nets] nets, [llength $unrouted] without a wire [join [lrange $unrouted 0 4] ", "]"
result "non-leaf clock below M6" [expr {[llength $faulted] == 0}] \
  "[microns $fault_total] um outside pin access, [llength $faulted] nets [join [lrange $faulted 0 4] ", "]"
result "reserved M6 shapes" [expr {$reserved_count(6) == 0}] "$reserved_count(6) of $checked(6) M6 shapes"
result "reserved M7 shapes" [expr {$reserved_count(7) == 0}] "$reserved_count(7) of $checked(7) M7 shapes"
result "keep-out shapes M1-M7" [expr {$keepout_count == 0}] "$keepout_count shapes"

say "run time [expr {[clock seconds] - $started}] s"
if {$failures > 0} {
  say "layout report: $failures items failed"
  write_report
  exit 1
}
say "layout report: every item passed"
write_report
