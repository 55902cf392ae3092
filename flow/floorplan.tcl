# wcu floorplan: outline, macros, pins, blockages, taps and padding

foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design wcu

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Outline
# 52% of the frozen netlist's synthesized cells (8,517 um2) and the macros
# (18,010 um2) is a core of 51,013 um2. At the plan's height of 235.44 um (872
# rows with the inset) that is a core of 4,022 sites, 217.188 um. The core
# sits four sites and one row inside the die, so the outer rails keep their
# vias and the pins have room at the edge.
set site_width 0.054
set row_height 0.27
set core_sites 4022
set core_rows 870
set die_width [expr {($core_sites + 8) * $site_width}]
set die_height [expr {($core_rows + 2) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list [expr {4 * $site_width}] $row_height [expr {$die_width - 4 * $site_width}] [expr {$die_height - $row_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Keep-out
# The process monitor sits in the north-east corner. Its box is widened to
# whole rows and sites (556 sites, 112 rows), so it is 30.024 x 30.24 um. The row just below it is
# cut as well, because that row's top rail would reach 9 nm into the box.
set keepout [list [expr {$die_width - 556 * $site_width}] [expr {$die_height - 112 * $row_height}] $die_width $die_height]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [um $keepout_y0]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {([um $keepout_x0] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]
}

# Macros
# Unturned, each macro has its pins on its west edge on M4, with rd_out at
# the bottom. The south bank row is R180, MX, R180, MX and the north row MY,
# R0, MY, R0, so each pair faces its pin channel and rd_out faces the middle
# band. Ring B's pins face A across the ring channel.
#
# Columns are laid out west to east from these widths. The first outline had
# a 23.8 um west zone and an 8 um east channel. The 52% outline adds 7.6 um:
# 3.4 um to the west zone, whose port logic and the band's west half were the
# most congested in the first global route, and the rest to the east channel,
# which carries the flush side and needs room for grid straps beside ring B.
# The pair channel of 21.5 um puts every macro's pin edge at nearly the same
# phase of the 5.376 um M5 strap pitch, so one strap offset keeps all pin
# edges clear.
set west_zone 27.2
set pair_channel 21.5
set back_gap 4.12
set ring_gap 10.256
set ring_channel 12.07
set bank_row_inset 1.72
set ring_inset 3.714

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

set banks [macros_of fakeram_256x128]
set rings [macros_of fakeram7_2048x39]
if {[llength $banks] != 8 || [llength $rings] != 2} {
  error "found [llength $banks] bank and [llength $rings] ring macros"
}
set bank_width [expr {double([[[lindex $banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $banks 0] getMaster] getHeight]) / $dbu}]
set ring_width [expr {double([[[lindex $rings 0] getMaster] getWidth]) / $dbu}]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set column_x [list [expr {$core_x0 + $west_zone}]]
foreach gap [list $pair_channel $back_gap $pair_channel] {
  lappend column_x [expr {[lindex $column_x end] + $bank_width + $gap}]
}
set ring_a_x [expr {[lindex $column_x end] + $bank_width + $ring_gap}]
set ring_b_x [expr {$ring_a_x + $ring_width + $ring_channel}]
set east_channel [expr {$die_width - $ring_b_x - $ring_width}]
puts [format "east channel: %.3f um" $east_channel]
if {$east_channel < 8} {
  error "the east channel is narrower than 8 um"
}

set south_y [expr {$core_y0 + $bank_row_inset}]
set north_y [expr {$core_y1 - $bank_row_inset - $bank_height}]
set ring_y [expr {$core_y0 + $ring_inset}]

# Each macro is moved by less than half a track so that its pins lie on M4
# tracks and under M5 tracks. setOrigin takes the master's origin, which
# moves with the orientation.
proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_macro {inst x y orient} {
  $inst setOrient $orient
  set box [$inst getBBox]
  set origin [$inst getOrigin]
  set dx [expr {[lindex $origin 0] - [$box xMin]}]
  set dy [expr {[lindex $origin 1] - [$box yMin]}]
  $inst setOrigin [expr {[um $x] + $dx}] [expr {[um $y] + $dy}]
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $::dbu}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $::dbu}]
  set x [expr {$x + [snap $pin_x 0.012 0.048] - $pin_x}]
  set y [expr {$y + [snap $pin_y 0.012 0.048] - $pin_y}]
  $inst setOrigin [expr {[um $x] + $dx}] [expr {[um $y] + $dy}]
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %8.3f %8.3f %s" [$inst getName] $x $y $orient]
}

foreach column {0 1 2 3} south {R180 MX R180 MX} north {MY R0 MY R0} {
  place_macro [lindex $banks $column] [lindex $column_x $column] $south_y $south
  place_macro [lindex $banks [expr {$column + 4}]] [lindex $column_x $column] $north_y $north
}
place_macro [lindex $rings 0] $ring_a_x $ring_y R0
place_macro [lindex $rings 1] $ring_b_x $ring_y R0

# Pins
# Host ports enter the west zone, descriptors leave on the east channel, and
# registers, clocks, resets and scan come from the south edge. Each interface
# is spread evenly over its stretch of edge in name order, so buses keep their
# bit order. Side pins are on M4 and south pins on M5, each on its own track.
proc spread_pins {side from to patterns} {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  set step [expr {double($to - $from) / [llength $ports]}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $side {
      west {
        place_pin -pin_name $port -layer M4 -location [list 0 $track] -pin_size {0.084 0.024} -force_to_die_boundary
      }
      east {
        place_pin -pin_name $port -layer M4 -location [list $::die_width $track] -pin_size {0.084 0.024} -force_to_die_boundary
      }
      south {
        place_pin -pin_name $port -layer M5 -location [list $track 0] -pin_size {0.024 0.084} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

spread_pins west 8 78 rd0_*
spread_pins west 82 152 rd1_*
spread_pins west 156 230 cm_*
spread_pins east 4 100 {fd_valid fd_ready fd_kind* fd_lpn* fd_slot*}
spread_pins east 104 200 fd_done_*
spread_pins south 2 36 s_axil_*
spread_pins south 37 39 {clk_reg rst_reg_n}
spread_pins south 42 44 {rst_n pwr_fail scan_en}
spread_pins south 81 82 clk

# Chain i is stitched in the i-th stripe from the west, so its two ends sit
# together, one pair every 8 um.
for {set chain 0} {$chain < 20} {incr chain} {
  set x [expr {46 + 8 * $chain}]
  spread_pins south $x [expr {$x + 1}] "scan_in\\\[$chain\\\] scan_out\\\[$chain\\\]"
}

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

# Reserved tracks
# Every fourth M6 and M7 track (k mod 4 = 2) belongs to chip nets. Each gets a
# blockage of one wire width, so the router keeps our shapes at least
# 0.048 um from its centre line.
proc block_tracks {layer_name direction length} {
  set layer [$::tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  for {set centre [um 0.144]} {$centre < [um $length]} {incr centre [um 0.256]} {
    if {$direction eq "horizontal"} {
      odb::dbObstruction_create $::block $layer 0 [expr {$centre - $half}] \
        [um $::die_width] [expr {$centre + $half}]
    } else {
      odb::dbObstruction_create $::block $layer [expr {$centre - $half}] 0 \
        [expr {$centre + $half}] [um $::die_height]
    }
    incr count
  }
  puts "reserved $layer_name tracks blocked: $count"
}

block_tracks M6 horizontal $die_height
block_tracks M7 vertical $die_width

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Scan cells
# Every flop becomes a scan flop in placement, except the synchronizers. A
# synchronizer's first stage takes an asynchronous port within two gates, and
# its second stage takes the first stage within one.
proc flops_near {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match {*DFF*} [[$inst getMaster] getName]]} {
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

set synchronizers {}
foreach port {rst_n rst_reg_n pwr_fail} {
  foreach first [flops_near [[$block findBTerm $port] getNet] 2] {
    lappend synchronizers $first {*}[flops_near [[$first getFirstOutput] getNet] 1]
  }
}
set synchronizers [lsort -unique $synchronizers]
puts "synchronizer flops: [lmap inst $synchronizers {$inst getName}]"

set scan_count 0
foreach inst [$block getInsts] {
  if {![string match {DFF*} [[$inst getMaster] getName]] || $inst in $synchronizers} {
    continue
  }
  odb::dbIntProperty_create $inst scan 1
  incr scan_count
}
puts "flops to scan: $scan_count"

# Padding
# Scan flops and cells of four or more inputs get one free site on each side
# for pin access. Padding lives only in the placer's session, so each padded
# instance also carries a "padding" property that later stages read.
proc input_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

set padded 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[input_count $master] >= 4 || [odb::dbIntProperty_find $inst scan] ne "NULL"} {
    odb::dbIntProperty_create $inst padding 1
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
}
puts "padded instances: $padded"

write_db $::env(FLOORPLAN_ODB)
