# wcu power grid

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(FLOORPLAN_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 straps are 0.12 um wide on M5 tracks, with VDD and VSS six tracks apart
# and a pair every 112 tracks (5.376 um). M8 and M9 carry the mesh and the
# block pins. Nothing runs on M6 or M7, where no strap fits between the
# reserved tracks.
#
# The macros' pins are on M4 along one edge, and the router reaches them from
# M5, so no strap may run within 1.9 um of a pin edge. The floorplan puts all
# pin edges at nearly one phase of the strap pitch, and the offset puts the
# middle of the gap between strap pairs at their mean phase.
set strap_pitch 5.376
set strap_clearance 1.9
set pi [expr {acos(-1)}]
set pin_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [[$inst findITerm clk] getBBox]
  set box [$inst getBBox]
  set edge [expr {abs([$pin xMin] - [$box xMin]) < abs([$pin xMax] - [$box xMax]) ? [$box xMin] : [$box xMax]}]
  lappend pin_edges [expr {double($edge) / $dbu}]
}
set sum_x 0.0
set sum_y 0.0
foreach edge $pin_edges {
  set angle [expr {2 * $pi * $edge / $strap_pitch}]
  set sum_x [expr {$sum_x + cos($angle)}]
  set sum_y [expr {$sum_y + sin($angle)}]
}
set phase [expr {atan2($sum_y, $sum_x) / 2 / $pi * $strap_pitch}]
# VSS centre, then VDD 0.288 um east; the gap's middle is 2.832 um past VSS
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set vss_centre [expr {$phase - 2.832}]
set vss_centre [expr {0.012 + round(($vss_centre - 0.012) / 0.048) * 0.048}]
set strap_offset [expr {fmod($vss_centre - $core_x0 + 10 * $strap_pitch, $strap_pitch)}]
puts [format "M5 strap offset %.3f um for pin edges at phase %.3f um" $strap_offset [expr {fmod($phase + $strap_pitch, $strap_pitch)}]]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.168 -pitch $strap_pitch -offset $strap_offset
# Left to itself, pdngen ends each net's M8 straps at the other net's outer
# M9 straps, which left the east channel and the west edge without M5 to M8
# stacks on VDD. Both layers run to the die edge.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20 -offset 5 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20 -offset 5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's default V8 array is too tight for the kit's deck.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM rails
# The macros' M4 rails join the core M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_2048x39} \
  -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

set close 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach edge $pin_edges {
        set gap [expr {max(double([$box xMin]) / $dbu - $edge, $edge - double([$box xMax]) / $dbu)}]
        if {$gap < $strap_clearance} {
          puts [format "M5 strap of %s at x %.3f is %.3f um from a pin edge at %.3f" $net_name [expr {double([$box xMin]) / $dbu}] $gap $edge]
          incr close
        }
      }
    }
  }
}
if {$close > 0} {
  error "$close M5 straps are too close to SRAM pin edges"
}

# M5 to M8 stacks
# pdngen would size the M6 and M7 landings to the whole strap crossing, which
# covers reserved tracks. Instead each crossing gets single-cut stacks: V5 on
# the M5 strap, then V6 and V7 on the nearest free M7 track (k mod 4 = 0), all
# at free M6 tracks (k mod 4 = 0) inside the M8 strap. The M6 and M7 landings
# are stretched along their own track to the layer's minimum area.
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set via78 [$tech findVia VIA78]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set free_pitch [um 0.256]
set free_offset [um 0.016]
set half_width [um 0.016]
set half_length [um 0.040]

proc straps {net layer_name} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set stacks 0
  foreach m5 [straps $net M5] {
    lassign $m5 x0 - x1 -
    set x5 [expr {($x0 + $x1) / 2}]
    set x7 [expr {$free_offset + round(double($x5 - $free_offset) / $free_pitch) * $free_pitch}]
    foreach m8 [straps $net M8] {
      lassign $m8 - y0 - y1
      if {$x5 < [lindex $m8 0] || $x5 > [lindex $m8 2]} {
        continue
      }
      if {$y0 > [lindex $m5 3] || $y1 < [lindex $m5 1]} {
        continue
      }
      set first [expr {int(ceil(double($y0 + [um 0.06] - $free_offset) / $free_pitch))}]
      for {set y6 [expr {$free_offset + $first * $free_pitch}]} {$y6 <= $y1 - [um 0.06]} {incr y6 $free_pitch} {
        if {$y6 < [lindex $m5 1] + [um 0.06] || $y6 > [lindex $m5 3] - [um 0.06]} {
          continue
        }
        odb::dbSBox_create $swire $via56 $x5 $y6 STRIPE
        odb::dbSBox_create $swire $via67 $x7 $y6 STRIPE
        odb::dbSBox_create $swire $via78 $x7 $y6 STRIPE
        odb::dbSBox_create $swire $m6 [expr {min($x5, $x7) - $half_length}] [expr {$y6 - $half_width}] \
          [expr {max($x5, $x7) + $half_length}] [expr {$y6 + $half_width}] STRIPE
        odb::dbSBox_create $swire $m7 [expr {$x7 - $half_width}] [expr {$y6 - $half_length}] \
          [expr {$x7 + $half_width}] [expr {$y6 + $half_length}] STRIPE
        incr stacks
      }
    }
  }
  puts "$net_name M5 to M8 stacks: $stacks"
}

write_db $::env(PDN_ODB)
