# wcu clock nets above the leaf level, routed alone on M6 and M7 and fixed
#
# The detailed router routes these nets before any other, with M1 to M5
# blocked everywhere except in a window around each of their pins. Between
# the windows it can only use M6 and M7, so a change of track becomes an M7
# jog instead of the M5 hop that it took in the shared route (run route-06).
# A net that still dropped below M6 in another net's window loses its wire
# and is routed again in the next pass, a session of its own, with only the
# windows of the nets left open. The wires are rewritten as FIXED, and every
# later router and ECO round leaves them as drawn.

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(CLOCK_ROUTE_INPUT)
source [file join [file dirname [info script]] clock_wires.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set reports $::env(REPORT_DIR)
file mkdir $reports

set upper [upper_clock_nets $block]
set nets [lmap net $upper {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]
set pass $::env(CLOCK_ROUTE_PASS)
puts "clock nets above the leaf level: [llength $upper], [llength $nets] without a wire"

# Tree cells and guides
# The cells on these nets are fixed, so that no later legalization moves a
# pin from under its stack, and the buffers are kept from repair as well. The
# clock gates stay open to repair, because the hold repair buffers their
# enable nets (RSZ-3006 in run eco-19), and their cells cannot
# change, since ICG cells are barred from sizing. The upper nets that the
# global router left partly below M6 get the guides of flow/clock_guides.tcl.
if {$pass == 1} {
  # Supply pins first, because global_connect leaves dont-touch cells alone
  # (the two clk_reg delay cells of the tree stage were left without VDD
  # and VSS in the release 1.2 run).
  global_connect
  set fixed_cells 0
  foreach net $upper {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        if {[clock_cell_role [$inst getMaster]] eq "buffer"} {
          $inst setDoNotTouch 1
        }
        incr fixed_cells
      }
    }
  }
  puts "tree cells fixed: $fixed_cells"
  source [file join [file dirname [info script]] clock_guides.tcl]
}

# Pin windows
# A window reaches 0.6 um beyond the pin's box, so every wire and via landing
# in it stays within the 1 um that the layout report counts as pin access.
set reach [expr {round(0.6 * $dbu)}]

proc pin_windows {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes [$bpin getBBox]
    }
  }
  set windows {}
  foreach box $boxes {
    lappend windows [list [expr {max([$::die xMin], [$box xMin] - $::reach)}] [expr {max([$::die yMin], [$box yMin] - $::reach)}] \
      [expr {min([$::die xMax], [$box xMax] + $::reach)}] [expr {min([$::die yMax], [$box yMax] + $::reach)}]]
  }
  return $windows
}

proc in_windows {windows x y} {
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Metal below M6 outside the net's own windows: the ends and middle of each
# wire segment, each via's lower landing and each patch
proc strays {net} {
  set windows [pin_windows $net]
  set count 0
  set ::stray_points {}
  set level 0
  set previous {}
  foreach op [wire_ops [$net getWire]] {
    switch [lindex $op 0] {
      PATH {
        set level [[lindex $op 1] getRoutingLevel]
        set previous {}
      }
      JUNCTION {
        set level [[lindex $op 3] getRoutingLevel]
        set previous {}
      }
      POINT - POINT_EXT {
        lassign $op - - x y
        if {$level < 6} {
          set points [list $x $y]
          if {$previous ne ""} {
            lassign $previous x0 y0
            lappend points [expr {($x + $x0) / 2}] [expr {($y + $y0) / 2}]
          }
          foreach {px py} $points {
            if {![in_windows $windows $px $py]} {
              incr count
              lappend ::stray_points "M$level ($px $py)"
            }
          }
        }
        set previous [list $x $y]
      }
      TECH_VIA {
        set via [lindex $op 2]
        set bottom [[$via getBottomLayer] getRoutingLevel]
        if {$bottom < 6 && $previous ne "" && ![in_windows $windows {*}$previous]} {
          incr count
          lappend ::stray_points "[$via getName] ($previous)"
        }
        set top [[$via getTopLayer] getRoutingLevel]
        set level [expr {$level == $top ? $bottom : $top}]
      }
      RECT {
        if {$level < 6 && $previous ne "" && ![in_windows $windows {*}$previous]} {
          incr count
          lappend ::stray_points "patch M$level ($previous)"
        }
      }
    }
  }
  return $count
}

# Blockages outside the windows
# The die is cut into bands at every window edge. In each band the parts
# that no window covers are blocked, and a band that repeats the one below
# extends its blockages.
proc block_outside {windows} {
  set die $::die
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set pending [lsort -integer -index 1 $windows]
  set active {}
  set open {}
  set blocks {}
  for {set band 0} {$band < [llength $edges] - 1} {incr band} {
    set low [lindex $edges $band]
    set high [lindex $edges [expr {$band + 1}]]
    set active [lmap window $active {expr {[lindex $window 3] > $low ? $window : [continue]}}]
    while {[llength $pending] > 0 && [lindex $pending 0 1] < $high} {
      set pending [lassign $pending window]
      if {[lindex $window 3] > $low} {
        lappend active $window
      }
    }
    set gaps {}
    set x [$die xMin]
    foreach window [lsort -integer -index 0 $active] {
      lassign $window x0 - x1
      if {$x0 > $x} {
        lappend gaps [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$die xMax]} {
      lappend gaps [list $x [$die xMax]]
    }
    set still {}
    foreach gap $gaps {
      if {[dict exists $open $gap]} {
        dict set still $gap [dict get $open $gap]
      } else {
        dict set still $gap $low
      }
    }
    dict for {gap start} $open {
      if {![dict exists $still $gap]} {
        lappend blocks [list [lindex $gap 0] $start [lindex $gap 1] $low]
      }
    }
    set open $still
  }
  dict for {gap start} $open {
    lappend blocks [list [lindex $gap 0] $start [lindex $gap 1] [$die yMax]]
  }
  set blockages {}
  for {set level 1} {$level <= 5} {incr level} {
    set layer [$::tech findRoutingLayer $level]
    foreach box $blocks {
      lassign $box x0 y0 x1 y1
      lappend blockages [odb::dbObstruction_create $::block $layer $x0 $y0 $x1 $y1]
    }
  }
  return $blockages
}

# Nets of a later pass
# From the second pass on, a net whose windows come within 2 um of those of
# a net already taken in this pass waits for the next one. Two such nets
# routed together dropped through each other's windows in every pass (run
# route-12).
proc windows_near {windows others gap} {
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    foreach other $others {
      lassign $other u0 v0 u1 v1
      if {max($u0 - $x1, $x0 - $u1) < $gap && max($v0 - $y1, $y0 - $v1) < $gap} {
        return 1
      }
    }
  }
  return 0
}

set waiting {}
if {$pass > 1} {
  set gap [expr {round(2.0 * $dbu)}]
  set taken {}
  set chosen {}
  foreach net $nets {
    set windows [pin_windows $net]
    if {[windows_near $windows $taken $gap]} {
      lappend waiting $net
    } else {
      lappend chosen $net
      lappend taken {*}$windows
    }
  }
  set nets $chosen
  puts "clock route $pass: [llength $waiting] nets near another one wait for the next pass"
}

# Other nets
# Every other net is set aside as special for this route, and its guides are
# saved and taken off, because the router reads the guides of special nets
# too and stops on them (DRT-0218). The waiting upper nets are set aside too.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || ($net in $upper && $net ni $waiting)} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  lappend held $net $guides
  $net clearGuides
  $net setSpecial
}
puts "nets held back: [expr {[llength $held] / 2}]"

# Clock-only route
# Only the windows of the nets without a wire are open. The nets drawn in an
# earlier pass stay as fixed wires.
set windows {}
foreach net $nets {
  lappend windows {*}[pin_windows $net]
}
set blockages [block_outside $windows]
puts "clock route $pass: [llength $nets] nets, [llength $windows] pin windows, [llength $blockages] blockages on M1 to M5"
set kept [lmap net $upper {expr {$net in $nets || $net in $waiting ? [continue] : $net}}]
set drawn [lmap net $kept {wire_summary $net}]

detailed_route -output_drc $reports/clock_route_drc_$pass.rpt -verbose 1

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
keep_fixed_wires $kept $drawn "clock route $pass"
set unrouted [lmap net $nets {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
if {[llength $unrouted] > 0} {
  error "clock route $pass left nets without a wire: [lrange $unrouted 0 9]"
}
set again {}
foreach net $nets {
  set count [strays $net]
  if {$count > 0} {
    puts "  [$net getName]: $count points below M6 outside its windows, [join [lrange $::stray_points 0 2] ", "]"
    lappend again $net
    odb::dbWire_destroy [$net getWire]
  } else {
    fix_wire $net
  }
}

set restored 0
foreach {net guides} $held {
  $net clearSpecial
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
    set copy [odb::dbGuide_create $net $layer $via_layer [odb::Rect x $x0 $y0 $x1 $y1] $congested]
    $copy setIsConnectedToTerm $to_term
    $copy setIsJumper $jumper
    incr restored
  }
}
puts "guides restored: $restored"

# Record
if {[llength $again] == 0 && [llength $waiting] == 0} {
  set file [open $reports/clock_route_wires.rpt w]
  puts $file "# wires of the clock nets above the leaf level after the clock-only route"
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $upper] {
    puts $file [wire_summary $net]
  }
  close $file
  puts "clock route $pass: every upper net drawn"
} else {
  puts "clock route $pass: [expr {[llength $again] + [llength $waiting]}] nets left for the next pass"
}

write_db $::env(CLOCK_ROUTE_OUTPUT)
