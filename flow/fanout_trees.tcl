# Placed buffer trees for scan_en and the other nets of thousands of sinks

# Tree sizes
# A leaf BUFx6f drives at most 32 sinks of one compact region, and each
# upper BUFx12f at most 8 buffers. With placement parasitics at SS this gives
# about 0.2 ns at the SE and reset pins, against the 0.32 ns limit. The two
# top levels span the core, so they use the strongest buffer and a fanout of
# four.
set tree_min_sinks 1000
set tree_levels {
  {BUFx6f_ASAP7_75t_L 32}
  {BUFx12f_ASAP7_75t_L 8}
  {BUFx12f_ASAP7_75t_L 8}
  {BUFx24_ASAP7_75t_L 4}
  {BUFx24_ASAP7_75t_L 4}
}
# The root drives one top buffer, because a flop's output is too weak for more
set tree_root_fanout 1
set tree_repeater BUFx12f_ASAP7_75t_L
set tree_span 60

proc tree_is_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] && [llength [$inst getITerms]] > 0}
}

proc tree_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sinks of a net seen through buffers, and the buffers on the way. A buffer
# whose output meets a port or a dont_touch net counts as a sink and stays.
proc tree_fanout {net sinks_name buffers_name} {
  upvar $sinks_name sinks $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getBTerms]] == 0 && ![$out isDoNotTouch]} {
        lappend buffers $inst
        tree_fanout $out sinks buffers
        continue
      }
    }
    lappend sinks $iterm
  }
}

proc tree_is_clock {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Splits {x y object} items into regions of at most size items, always
# cutting the longer side, so the regions come out compact and equally full
proc tree_regions {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set regions [expr {($count + $size - 1) / $size}]
  set cut [expr {round(double($count) * ($regions / 2) / $regions)}]
  concat [tree_regions [lrange $sorted 0 $cut-1] $size] [tree_regions [lrange $sorted $cut end] $size]
}

proc tree_centroid {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  list [expr {round(double($x) / [llength $items])}] [expr {round(double($y) / [llength $items])}]
}

# Roots
# Every signal net that reaches the threshold through buffers, apart from
# clocks, which the clock tree builder owns.
set tree_roots {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [tree_is_clock $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" && [llength [$net getBTerms]] == 0} {
    continue
  }
  if {$driver ne "" && [tree_is_buffer $driver]} {
    continue
  }
  set sinks {}
  set buffers {}
  tree_fanout $net sinks buffers
  if {[llength $sinks] >= $tree_min_sinks} {
    lappend tree_roots [list $net $sinks $buffers]
  }
}

set tree_nets {}
set tree_summary {}
foreach root $tree_roots {
  lassign $root net sinks buffers
  set base [regsub -all {[^A-Za-z0-9_]} [$net getName] _]

  # Earlier buffers go, and every sink hangs on the root
  foreach iterm $sinks {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $buffers {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
  }

  # Driver position, for the repeaters to the top buffer
  if {[llength [$net getBTerms]] > 0} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set root_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set root_xy [tree_centre [$iterm getInst]]
      }
    }
  }
  set core [$block getCoreArea]
  lassign $root_xy x y
  set root_xy [list [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}] [expr {min(max($y, [$core yMin]), [$core yMax] - 1000)}]]

  # Levels, from the leaves up
  set items [lmap iterm $sinks {list {*}[tree_centre [$iterm getInst]] $iterm}]
  set level 0
  set count 0
  foreach entry $tree_levels {
    lassign $entry master_name size
    incr level
    set master [[ord::get_db] findMaster $master_name]
    set next {}
    set index 0
    foreach region [tree_regions $items $size] {
      set name "${base}_tree_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach item $region {
        set pin [lindex $item 2]
        $pin disconnect
        $pin connect $output
      }
      lassign [tree_centroid $region] x y
      set width [[$buffer getMaster] getWidth]
      set height [[$buffer getMaster] getHeight]
      $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      $buffer setPlacementStatus PLACED
      lappend tree_nets $output
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr count
    }
    set items $next
    if {[llength $items] <= $tree_root_fanout} {
      break
    }
  }
  if {[llength $items] > $tree_root_fanout} {
    error "the tree of [$net getName] needs more levels than are defined"
  }

  # Repeaters from the driver to the top buffer
  # The top buffer sits at the centre of the sinks, often a hundred microns
  # or more from a port or a single flop, whose output can't drive that wire
  # within the slew target. Repeaters split it into spans of tree_span.
  lassign [lindex $items 0] top_x top_y top_pin
  lassign $root_xy root_x root_y
  set distance [expr {abs($top_x - $root_x) + abs($top_y - $root_y)}]
  set repeaters [expr {int(ceil(double($distance) / ($tree_span * [$block getDbUnitsPerMicron]))) - 1}]
  set master [[ord::get_db] findMaster $tree_repeater]
  set load $top_pin
  for {set step $repeaters} {$step >= 1} {incr step -1} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    set name "${base}_tree_repeater_$step"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $load disconnect
    $load connect $output
    $buffer setLocation [expr {round($root_x + $fraction * ($top_x - $root_x))}] [expr {round($root_y + $fraction * ($top_y - $root_y))}]
    $buffer setPlacementStatus PLACED
    lappend tree_nets $output
    set load [$buffer findITerm A]
    incr count
  }
  lappend tree_nets $net
  lappend tree_summary [list [$net getName] [llength $sinks] $level $count]
}

# Repair and timing-driven passes must leave the trees alone
foreach net $tree_nets {
  $net setDoNotTouch 1
}

# Worst slew on each tree at SS, placement parasitics
estimate_parasitics -placement
foreach entry $tree_summary {
  lassign $entry name sinks levels buffers
  set root [$block findNet $name]
  set base [regsub -all {[^A-Za-z0-9_]} $name _]
  set nets [list $root]
  set worst 0.0
  for {set at 0} {$at < [llength $nets]} {incr at} {
    foreach iterm [[lindex $nets $at] getITerms] {
      set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
      if {$pin eq ""} {
        continue
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      if {[$iterm isInputSignal] && [string match ${base}_tree_* [[$iterm getInst] getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  puts [format "fanout tree %s: %d sinks, %d levels, %d buffers, worst slew %.1f ps at SS" $name $sinks $levels $buffers $worst]
}
