# wcu clock trees, built level by level from the sinks
#
# Every register of clk sees the same cells from the port: a port buffer, a
# root at the sinks' centre, two levels of quarter splits, a branch buffer
# and a leaf driver. The leaf driver is a buffer, or for gated registers a
# copy of their clock gate, so a gated branch has as many stages as a free
# one. The SRAM clock pins hang on the branch level, which clocks them one
# leaf stage ahead of the registers. clk_reg gets the same number of stages
# on a short chain.

set tree_dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Cells and cluster sizes
# The leaf and gate sizes come from the buffer table in the specification
# (BUFx12 with 24 clock pins gives about 22 ps of slew at TT before wire).
set leaf_cell     BUFx12_ASAP7_75t_SL
set gate_cell     ICGx8DC_ASAP7_75t_L
set branch_cell   BUFx12_ASAP7_75t_SL
set level_cell    BUFx16f_ASAP7_75t_SL
set trunk_cell    BUFx16f_ASAP7_75t_SL
set leaf_sinks    24
set leaf_span     30.0
set branch_fanout 6
set branch_span   40.0
set top_levels    3

# Places
# A point inside a macro or the keep-out moves to the nearest free edge.
set blocked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($tree_dbu) - 1.0}] [expr {[$box yMin] / double($tree_dbu) - 1.0}] \
      [expr {[$box xMax] / double($tree_dbu) + 1.0}] [expr {[$box yMax] / double($tree_dbu) + 1.0}]]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_box [list [expr {[$core xMin] / double($tree_dbu) + 1.0}] [expr {[$core yMin] / double($tree_dbu) + 1.0}] \
  [expr {[$core xMax] / double($tree_dbu) - 1.0}] [expr {[$core yMax] / double($tree_dbu) - 1.0}]]
lappend blocked [list [expr {[lindex $core_box 2] - 31.0}] [expr {[lindex $core_box 3] - 31.0}] 1e9 1e9]

proc free_point {x y} {
  lassign $::core_box x0 y0 x1 y1
  set x [expr {min(max($x, $x0), $x1)}]
  set y [expr {min(max($y, $y0), $y1)}]
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      set moves [list [list [expr {$x - $bx0}] $bx0 $y] [list [expr {$bx1 - $x}] $bx1 $y] \
        [list [expr {$y - $by0}] $x $by0] [list [expr {$by1 - $y}] $x $by1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
  }
  return [list $x $y]
}

# Nodes
# A node is {x y iterm}: the input pin that the level above drives.
proc pin_node {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::tree_dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::tree_dbu}] $iterm]
}

proc centroid {nodes} {
  set sx 0.0
  set sy 0.0
  foreach node $nodes {
    set sx [expr {$sx + [lindex $node 0]}]
    set sy [expr {$sy + [lindex $node 1]}]
  }
  return [list [expr {$sx / [llength $nodes]}] [expr {$sy / [llength $nodes]}]]
}

proc span {nodes} {
  set xs [lsort -real [lmap node $nodes {lindex $node 0}]]
  set ys [lsort -real [lmap node $nodes {lindex $node 1}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# Two parts across the longer side, the first holding the given share
proc halves {nodes {share 0.5}} {
  lassign [span $nodes] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $nodes]
  set middle [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * $share)))}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Clusters of at most count nodes whose box is at most limit um round half.
# A set that is too large is cut in proportion to the clusters it needs, so
# that the clusters come out nearly full.
proc clusters {nodes count limit} {
  lassign [span $nodes] width height
  if {[llength $nodes] <= $count && $width + $height <= $limit || [llength $nodes] == 1} {
    return [list $nodes]
  }
  set needed [expr {max(2, int(ceil(double([llength $nodes]) / $count)))}]
  set share [expr {double(($needed + 1) / 2) / $needed}]
  set result {}
  foreach part [halves $nodes $share] {
    lappend result {*}[clusters $part $count $limit]
  }
  return $result
}

# Buffer at a point driving the given input pins
set tree_count 0
proc drive {cell class nodes {at {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set name "clock_tree_${class}_$::tree_count"
  incr ::tree_count
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach node $nodes {
    [lindex $node 2] connect $net
  }
  place_at $inst [expr {$at eq "" ? [centroid $nodes] : $at}]
  return [pin_node [$inst findITerm A]]
}

proc place_at {inst point} {
  lassign [free_point {*}$point] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $::tree_dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $::tree_dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Leaf buffers over a set of clock pins
proc leaves {pins} {
  set inputs {}
  foreach cluster [clusters [lmap pin $pins {pin_node $pin}] $::leaf_sinks $::leaf_span] {
    lappend inputs [drive $::leaf_cell leaf $cluster]
  }
  return $inputs
}

# Levels of quarter splits above the gate level, the same number on every
# branch
proc top_tree {nodes levels} {
  if {$levels == 0} {
    return [drive $::level_cell top $nodes]
  }
  set children {}
  foreach half [halves $nodes] {
    foreach quarter [expr {[llength $half] > 1 ? [halves $half] : [list $half]}] {
      if {[llength $quarter] > 0} {
        lappend children [top_tree $quarter [expr {$levels - 1}]]
      }
    }
  }
  return [drive $::level_cell top $children [centroid $nodes]]
}

# Sinks of each clock
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set flops {}
  set gates {}
  set srams {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
      lappend gates [$iterm getInst]
    } elseif {[$master isBlock]} {
      lappend srams $iterm
    } elseif {$pin eq "CLK"} {
      lappend flops $iterm
    } else {
      error "clock $port reaches [$iterm getInst] pin $pin, which the tree does not handle"
    }
  }
  return [list $flops $gates $srams]
}

proc gated_sinks {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      error "clock gate [$gate getName] drives [[$iterm getInst] getName], which is not a register clock pin"
    }
    lappend pins $iterm
  }
  return $pins
}

# Copies of a clock gate, one for each leaf cluster of its registers
# The first cluster keeps the gate and its output net. Each copy takes the
# gate's enable, and its test enable from the nearest leaf of the scan_en
# tree, since those nets are fixed.
set scan_leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    set output [[$inst getFirstOutput] getNet]
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE"} {
        lappend scan_leaves [list {*}[lrange [pin_node [$inst findITerm A]] 0 1] $output]
        break
      }
    }
  }
}

proc nearest_scan_leaf {point fallback} {
  lassign $point x y
  set best $fallback
  set distance 1e9
  foreach leaf $::scan_leaves {
    lassign $leaf lx ly net
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  return $best
}

proc gate_leaves {gate} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::gate_cell]
  set enable [[$gate findITerm ENA] getNet]
  set test [[$gate findITerm SE] getNet]
  set output [[$gate findITerm GCLK] getNet]
  $gate swapMaster $master
  set inputs {}
  set copy 0
  foreach cluster [clusters [lmap pin [gated_sinks $gate] {pin_node $pin}] $::leaf_sinks $::leaf_span] {
    set point [centroid $cluster]
    if {$copy == 0} {
      set inst $gate
      set net $output
    } else {
      set inst [odb::dbInst_create $block $master "[$gate getName]_copy_$copy"]
      set net [odb::dbNet_create $block "[$output getName]_copy_$copy"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      [$inst findITerm ENA] connect $enable
      set scan_net [nearest_scan_leaf $point $test]
      set fixed [$scan_net isDoNotTouch]
      $scan_net setDoNotTouch 0
      [$inst findITerm SE] connect $scan_net
      $scan_net setDoNotTouch $fixed
    }
    foreach node $cluster {
      [lindex $node 2] connect $net
    }
    place_at $inst $point
    lappend inputs [pin_node [$inst findITerm CLK]]
    incr copy
  }
  return $inputs
}

# Core clock
lassign [clock_sinks clk] flops gates srams
set leaf_level [leaves $flops]
set copies 0
foreach gate $gates {
  set inputs [gate_leaves $gate]
  incr copies [expr {[llength $inputs] - 1}]
  lappend leaf_level {*}$inputs
}
lappend leaf_level {*}[lmap pin $srams {pin_node $pin}]
set branch_level {}
foreach cluster [clusters $leaf_level $branch_fanout $branch_span] {
  lappend branch_level [drive $branch_cell branch $cluster]
}
set root [top_tree $branch_level [expr {$top_levels - 1}]]
set port_box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $tree_dbu}] \
  [expr {[$port_box yMax] / double($tree_dbu) + 2.0}]]
set trunk [drive $trunk_cell trunk [list $root] $port_point]
[lindex $trunk 2] connect [[[ord::get_db_block] findBTerm clk] getNet]
puts "clk tree: [llength $gates] clock gates with $copies copies, [llength $leaf_level] leaf drivers and SRAM pins,\
  [llength $branch_level] branches, $tree_count buffers"

# Register clock
# The same stage count, on a chain at the registers' centre
lassign [clock_sinks clk_reg] flops gates srams
if {[llength $gates] + [llength $srams] > 0} {
  error "clk_reg has clock gates or SRAMs, which its tree does not handle"
}
set node [drive $branch_cell branch [leaves $flops]]
for {set level 0} {$level < $top_levels} {incr level} {
  set node [drive $level_cell top [list $node]]
}
set port_box [[lindex [[[ord::get_db_block] findBTerm clk_reg] getBPins] 0] getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $tree_dbu}] \
  [expr {[$port_box yMax] / double($tree_dbu) + 2.0}]]
set trunk [drive $trunk_cell trunk [list $node] $port_point]
[lindex $trunk 2] connect [[[ord::get_db_block] findBTerm clk_reg] getNet]
puts "clock tree buffers: $tree_count"
