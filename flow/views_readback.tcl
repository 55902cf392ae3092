# wcu hand-off views read back by the tools that take them at the chip

set views $::env(VIEWS_DIR)

proc odb_counts {block} {
  return [list [llength [$block getInsts]] [llength [$block getNets]] [llength [$block getBTerms]]]
}

proc routed_database {} {
  set db [odb::dbDatabase_create]
  if {[odb::read_db $db $::views/wcu.odb] eq "NULL"} {
    error "readback: wcu.odb does not load"
  }
  set block [[$db getChip] getBlock]
  if {[$block getName] ne "wcu"} {
    error "readback: wcu.odb holds [$block getName], not wcu"
  }
  return $block
}

switch $::env(READBACK) {
  layout {
    # Abstract and routed DEF in OpenROAD, against the routed database
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_lef $views/wcu.lef
    read_def $views/wcu.def
    set block [ord::get_db_block]
    set odb_block [routed_database]
    lassign [odb_counts $block] insts nets ports
    if {[odb_counts $odb_block] ne [list $insts $nets $ports]} {
      error "readback: wcu.def has $insts instances, $nets nets and $ports ports, wcu.odb [odb_counts $odb_block]"
    }
    set master [[ord::get_db] findMaster wcu]
    if {$master eq "NULL"} {
      error "readback: wcu.lef has no macro wcu"
    }
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      error "readback: wcu.lef is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
    }
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    if {$pins ne [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]} {
      error "readback: the pins of wcu.lef differ from the ports of wcu.def"
    }
    set supplies [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layers [lsort -unique $layers]
      if {[join $layers] ne "M9"} {
        error "readback: wcu.lef supply pin [$mterm getName] is on [join $layers], not M9"
      }
      $mterm getName
    }]
    if {[llength $supplies] != 2} {
      error "readback: wcu.lef has the supply pins {$supplies}"
    }
    puts "readback: wcu.def and wcu.odb load in OpenROAD with $insts instances, $nets nets and $ports ports,\
      and wcu.lef loads with [llength $pins] pins, [join [lsort $supplies] { and }] on M9"
  }

  netlist {
    # Physical netlist in OpenROAD, which has the LEF of the fill and taps
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_verilog $views/wcu_phys.v
    link_design wcu
    set block [ord::get_db_block]
    set odb_block [routed_database]
    lassign [odb_counts $block] insts nets ports
    lassign [odb_counts $odb_block] odb_insts
    if {$insts != $odb_insts} {
      error "readback: wcu_phys.v has $insts instances, wcu.odb $odb_insts"
    }
    set physical 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
        incr physical
      }
    }
    if {$physical == 0} {
      error "readback: wcu_phys.v has no fill, decap or tap cells"
    }
    puts "readback: wcu_phys.v links in OpenROAD with $insts instances, $physical of them fill, decap and taps"
  }

  timing {
    # Netlist, parasitics, constraints and Liberty in OpenSTA
    # The constraints of the two modes pile up in this session, which is
    # harmless, because only their object names are being resolved.
    suppress_msg 1212
    set corners $::env(VIEW_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib $::env(VIEW_LIBS_$corner) {
        read_liberty -corner $corner $lib
      }
    }
    read_verilog $views/wcu.v
    link_design wcu
    foreach corner $corners {
      read_spef -corner $corner $views/wcu_$corner.spef
    }
    read_sdc $views/wcu_func.sdc
    read_sdc $views/wcu_shift.sdc
    set ports [lmap port [get_ports *] {get_full_name $port}]
    set instances [llength [get_cells *]]

    # Each timing view must have a pin for every port bit of the netlist,
    # and no other pins but its supplies.
    foreach corner $corners {
      read_liberty -corner $corner $views/wcu_$corner.lib
      set cell [get_lib_cells wcu_$corner/wcu]
      foreach port $ports {
        if {[$cell find_liberty_port $port] eq "NULL"} {
          error "readback: wcu_$corner.lib has no pin $port"
        }
      }
      set supplies {}
      set iterator [$cell liberty_port_iterator]
      while {[$iterator has_next]} {
        set lib_port [$iterator next]
        set name [$lib_port bus_name]
        if {[$lib_port is_pwr_gnd]} {
          lappend supplies $name
        } elseif {![$lib_port is_bus] && $name ni $ports} {
          error "readback: wcu_$corner.lib has a pin $name that wcu.v lacks"
        }
      }
      $iterator finish
      if {[llength $supplies] == 0} {
        error "readback: wcu_$corner.lib has no supply pins"
      }
    }
    puts "readback: wcu.v links in OpenSTA with $instances instances and [llength $ports] port bits, the SPEF of\
      [join $corners {, }] and both modes' constraints read, and the timing views of [join $corners {, }]\
      have its pins and the supplies [join [lsort $supplies] {, }]"
  }

  default {
    error "readback: READBACK is '$::env(READBACK)', not layout, netlist or timing"
  }
}
