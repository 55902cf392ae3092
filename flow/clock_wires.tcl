# Clock network of a wcu database and the wires of its upper nets
#
# A net is above the leaf level when it leads on to further buffers or clock
# gates, as in the layout report. The delay cells of the tree pass the clock
# on like buffers. The layout report keeps its own copy of this trace, so that
# the check does not rest on the flow's code.

proc clock_signal_terms {master io} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $io} {
      incr count
    }
  }
  return $count
}

proc clock_cell_role {master} {
  if {![dict exists $::clock_cell_roles $master]} {
    if {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
      set role gate
    } elseif {[$master getType] eq "CORE" && [clock_signal_terms $master INPUT] == 1 && [clock_signal_terms $master OUTPUT] == 1} {
      set role buffer
    } else {
      set role other
    }
    dict set ::clock_cell_roles $master $role
  }
  return [dict get $::clock_cell_roles $master]
}
set clock_cell_roles {}

proc clock_driven_net {inst} {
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

# Nets from the clock ports that feed further buffers or gates
proc upper_clock_nets {block} {
  set seen {}
  set upper {}
  set queue {}
  foreach port {clk clk_reg} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "no clock port $port"
    }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set forward 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set role [clock_cell_role [$inst getMaster]]
      if {$role eq "gate" && [[$iterm getMTerm] getName] eq "CLK" || $role eq "buffer"} {
        set next [clock_driven_net $inst]
        if {$next ne "NULL"} {
          incr forward
          lappend queue $next
        }
      }
    }
    if {$forward > 0} {
      lappend upper $net
    }
  }
  return $upper
}

# Wire contents
# One line per net: segments and vias by layer and the length by layer, in
# database units, so that two databases compare line by line.
set clock_wire_decoder [odb::dbWireDecoder]
foreach op {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  set clock_wire_op([set ::odb::dbWireDecoder_$op]) $op
}

proc wire_ops {wire} {
  set ops {}
  $::clock_wire_decoder begin $wire
  while {1} {
    set op $::clock_wire_op([$::clock_wire_decoder next])
    switch $op {
      END_DECODE {
        break
      }
      PATH {
        lappend ops [list PATH [$::clock_wire_decoder getLayer] [$::clock_wire_decoder getWireType]]
      }
      JUNCTION {
        lappend ops [list JUNCTION [$::clock_wire_decoder getJunctionValue] [$::clock_wire_decoder getWireType] \
          [$::clock_wire_decoder getLayer]]
      }
      POINT {
        lappend ops [list POINT [$::clock_wire_decoder getJunctionId] {*}[$::clock_wire_decoder getPoint]]
      }
      POINT_EXT {
        lappend ops [list POINT_EXT [$::clock_wire_decoder getJunctionId] {*}[$::clock_wire_decoder getPoint_ext]]
      }
      TECH_VIA {
        lappend ops [list TECH_VIA [$::clock_wire_decoder getJunctionId] [$::clock_wire_decoder getTechVia]]
      }
      RECT {
        set id [$::clock_wire_decoder getJunctionId]
        lappend ops [list RECT $id {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
      }
      default {
        error "unexpected wire operation $op on [[$wire getNet] getName]"
      }
    }
  }
  return $ops
}

proc wire_summary {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "[$net getName] no wire"
  }
  set counts {}
  set lengths {}
  set layer ""
  set previous {}
  foreach op [wire_ops $wire] {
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
          dict incr counts $layer
          dict incr lengths $layer [expr {abs($x - $x0) + abs($y - $y0)}]
        }
        set previous [list $x $y]
      }
      TECH_VIA {
        set via [lindex $op 2]
        dict incr counts [$via getName]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $top ? [[$via getBottomLayer] getName] : $top}]
      }
      RECT {
        dict incr counts "patch_$layer"
      }
    }
  }
  set fields {}
  foreach key [lsort [dict keys $counts]] {
    lappend fields "$key=[dict get $counts $key]"
  }
  foreach key [lsort [dict keys $lengths]] {
    lappend fields "${key}_length=[dict get $lengths $key]"
  }
  return "[$net getName] $fields"
}

proc wire_types {net} {
  set types {}
  foreach op [wire_ops [$net getWire]] {
    if {[lindex $op 0] in {PATH JUNCTION}} {
      dict set types [lindex $op 2] 1
    }
  }
  return [lsort [dict keys $types]]
}

# Fixed wires
# The detailed router writes every wire back as ROUTED, the fixed ones
# included. A wire is encoded again, operation by operation, as FIXED, and
# must read back the same.
set clock_wire_encoder [odb::dbWireEncoder]
proc fix_wire {net} {
  set wire [$net getWire]
  if {[wire_types $net] eq "FIXED"} {
    return 0
  }
  set before [wire_summary $net]
  set ops [wire_ops $wire]
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder $::clock_wire_encoder
  $encoder begin $wire
  set junctions {}
  foreach op $ops {
    switch [lindex $op 0] {
      PATH {
        $encoder newPath [lindex $op 1] FIXED
      }
      JUNCTION {
        $encoder newPath [dict get $junctions [lindex $op 1]] FIXED
      }
      POINT {
        lassign $op - id x y
        dict set junctions $id [$encoder addPoint $x $y]
      }
      POINT_EXT {
        lassign $op - id x y extension
        dict set junctions $id [$encoder addPoint $x $y $extension]
      }
      TECH_VIA {
        lassign $op - id via
        dict set junctions $id [$encoder addTechVia $via]
      }
      RECT {
        lassign $op - id dx0 dy0 dx1 dy1
        $encoder addRect $dx0 $dy0 $dx1 $dy1
      }
    }
  }
  $encoder end
  set after [wire_summary $net]
  if {$after ne $before || [wire_types $net] ne "FIXED"} {
    error "the FIXED wire of [$net getName] differs from the routed one:\n  $before\n  $after"
  }
  return 1
}

# Upper wires after a router run: the same as before, and FIXED again
proc keep_fixed_wires {nets summaries stage} {
  set changed {}
  foreach net $nets summary $summaries {
    set now [expr {[$net getWire] eq "NULL" ? "[$net getName] no wire" : [wire_summary $net]}]
    if {$now ne $summary} {
      lappend changed "$summary\n    now $now"
    }
  }
  if {[llength $changed] > 0} {
    error "$stage changed [llength $changed] fixed clock wires:\n  [join [lrange $changed 0 2] "\n  "]"
  }
  set refixed 0
  foreach net $nets {
    incr refixed [fix_wire $net]
  }
  puts "$stage kept [llength $nets] fixed clock wires, $refixed written back as ROUTED and fixed again"
}
