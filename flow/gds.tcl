# wcu GDS: the DEF to stream, and the instances and via cuts it must keep

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

write_def $::env(GDS_DEF)

# Via cuts by layer
proc cuts_of {via} {
  global cuts
  if {![info exists cuts($via)]} {
    set cuts($via) {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        dict incr cuts($via) [$layer getName]
      }
    }
  }
  return $cuts($via)
}

proc count_via {via} {
  global counts
  dict for {layer count} [cuts_of $via] {
    dict incr counts $layer $count
  }
}

set counts {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      count_via $via
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      count_via [$decoder getTechVia]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      count_via [$decoder getVia]
    }
  }
}

set out [open $::env(GDS_COUNTS) w]
puts $out "design [$block getName]"
puts $out "instances [llength [$block getInsts]]"
foreach layer [lsort -dictionary [dict keys $counts]] {
  puts $out "cuts $layer [dict get $counts $layer]"
}
close $out
puts "instances [llength [$block getInsts]], via cuts $counts"
