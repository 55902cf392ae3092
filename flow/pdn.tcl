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
# and a pair every 112 tracks (5.376 um). The offset keeps every strap at
# least 1.9 um from the SRAM pin edges, so their pins stay reachable from M5.
# M8 and M9 carry the mesh and the block pins. Nothing runs on M6 or M7,
# where no strap fits between the reserved tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.168 -pitch 5.376 -offset 0.612
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 8.4 -pitch 20 -offset 5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20 -offset 5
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
