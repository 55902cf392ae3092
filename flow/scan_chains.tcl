# Scan chains, stitched by location and clock branch after global placement
#
# Register-clock flops get chains of their own. A core chain runs through the
# flops of one clock gate before it moves to the next, because flops under
# different gates sit on different subtrees, and a shift path between two of
# them needs hold buffers for the skew between the subtrees. Synchronizers
# are not on chains, so no chain ends on one. Expects block and scan_flops.

# The clock port behind a clock pin, through clock gates and buffers
proc clock_root {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    return "undriven"
  }
  set inst [$driver getInst]
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm A]
  }
  if {$clock eq "NULL"} {
    return [[$inst getMaster] getName]
  }
  return [clock_root [$clock getNet]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up the west half, down the east half
proc chain_order {flops} {
  set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set half [expr {[llength $sorted] / 2}]
  set west [lsort -integer -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $sorted $half end]]
  return [lmap item [concat $west $east] {lindex $item 0}]
}

# Vertical stripes of equal count
proc stripes {flops count} {
  set sorted [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set result {}
  set total [llength $sorted]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend result [lmap item [lrange $sorted $first $last] {lindex $item 0}]
  }
  return $result
}

set chain_count 20
set chain_limit 800
set core_flops {}
set reg_flops {}
foreach inst $scan_flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq "clk_reg"} {
    lappend reg_flops $inst
  } elseif {$root eq "clk"} {
    lappend core_flops $inst
  } else {
    error "a scan flop is clocked from $root, not from a clock port"
  }
}
set reg_chains [expr {max(1, ([llength $reg_flops] + $chain_limit - 1) / $chain_limit)}]
set core_chains [expr {$chain_count - $reg_chains}]

# Clock branches
# Flops are grouped by the net on their clock pin, which is a gate's output
# or the clock port's net. A large branch, such as the ungated one, is cut
# into stripes of at most 200 flops, since the tree clusters it into leaves
# by location anyway.
set branches [dict create]
foreach inst $core_flops {
  dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
}
set pieces {}
dict for {net members} $branches {
  set count [expr {([llength $members] + 199) / 200}]
  foreach piece [stripes $members $count] {
    set x 0
    set y 0
    foreach inst $piece {
      lassign [centre $inst] cx cy
      incr x $cx
      incr y $cy
    }
    lappend pieces [list $piece [expr {$x / [llength $piece]}] [expr {$y / [llength $piece]}]]
  }
}
puts "clock branches: [dict size $branches], pieces: [llength $pieces]"

# The pieces are visited column by column, up one column and down the next,
# and the sequence is then cut into chains of equal length.
set die [$block getDieArea]
set column_width [expr {([$die xMax] - [$die xMin]) / $core_chains + 1}]
set keyed {}
foreach piece $pieces {
  lassign $piece members x y
  set column [expr {($x - [$die xMin]) / $column_width}]
  set height [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $members $column $height]
}
set sequence {}
foreach piece [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
  lappend sequence {*}[chain_order [lindex $piece 0]]
}
set core_total [llength $sequence]
set chains [stripes $reg_flops $reg_chains]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $core_total / $core_chains}]
  set last [expr {($i + 1) * $core_total / $core_chains - 1}]
  lappend chains [lrange $sequence $first $last]
}

# Stitch
set index 0
foreach members $chains {
  if {[llength $members] > $chain_limit} {
    error "chain $index holds [llength $members] flops, over $chain_limit"
  }
  if {$index < $reg_chains} {
    set members [chain_order $members]
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [$block findBTerm "scan_out\[$index\]"] connect $previous
  puts [format "chain %2d: %4d flops" $index [llength $members]]
  incr index
}
