# wcu timing view of one corner

# Only this corner's libraries are loaded. With both corners in the session,
# the fast view gets the slow clock-to-output, which hides hold at the top.
suppress_message STA 1212
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set design [[ord::get_db_block] getName]
read_spef $::env(CORNER_SPEF)

# Model constraints
# Every driving cell is dropped, because write_timing_model counts a port's
# driver into each arc, and the chip times its own driver to the port. The
# scan enable is left free, so the view carries its checks at the scan flops
# and clock gates. The view's arcs hold no mode conditions, so the chip's case
# analysis on scan_en only turns those checks off.
set stream [open $::env(FUNC_SDC)]
set lines [split [read $stream] \n]
close $stream
set kept {}
set dropped 0
set drives {}
set pin_loads {}
set command ""
foreach line $lines {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $command]} {
    set pattern {^set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} -input_transition_rise 0\.0+ -input_transition_fall 0\.0+ \[get_ports \{([^\}]+)\}\]$}
    if {![regexp $pattern [string trim $command] -> cell pin port]} {
      error "timing_model: driving cell not understood in $::env(FUNC_SDC): $command"
    }
    dict set drives $port [list $cell $pin]
    incr dropped
  } elseif {[regexp {^\s*set_case_analysis\s.*scan_en} $command]} {
    incr dropped
  } else {
    if {[regexp {^\s*set_load\s.*get_ports} $command]} {
      if {![regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} [string trim $command] -> load port]} {
        error "timing_model: port load not understood in $::env(FUNC_SDC): $command"
      }
      dict set pin_loads $port $load
    }
    append kept $command
  }
  set command ""
}
if {$command ne ""} {
  error "timing_model: $::env(FUNC_SDC) ends inside a command"
}
puts "timing_model: $dropped driving cell and scan enable commands dropped"

# Input transitions
# Without its driving cell a port sees an ideal edge, and the view keeps the
# slew each port had while it was written, because its checks are scalars and
# its clock-to-output arcs see no clock slew. So each port gets the transition
# its driving cell gives on the port's load, read on a probe instance of that
# cell, which is removed again before the view is written. The probe runs
# before the constraints are read: a delay calculation with the port loads in
# place leaves them in the view's pin capacitances.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set probes {}
set transitions {}
dict for {port drive} $drives {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign $drive cell pin
  if {![dict exists $probes $drive]} {
    set probe transition_probe_[dict size $probes]
    set instance [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $probe]
    [$instance findITerm $pin] connect [odb::dbNet_create $block $probe]
    dict set probes $drive $probe
  }
  set probe [dict get $probes $drive]
  set load [sta::capacitance_sta_ui [[get_nets [$net getName]] capacitance $scene max]]
  if {[dict exists $pin_loads $port]} {
    set load [expr {$load + [dict get $pin_loads $port]}]
  }
  set_load $load [get_nets $probe]
  foreach rf {rise fall} {
    set slew [get_property [get_pins $probe/$pin] slew_max_$rf]
    append transitions "set_input_transition -$rf [format %.4f $slew] \[get_ports {$port}\]\n"
  }
}
foreach probe [dict values $probes] {
  odb::dbInst_destroy [$block findInst $probe]
  odb::dbNet_destroy [$block findNet $probe]
}
puts "timing_model: [regexp -all -line {^set_input_transition -rise} $transitions] input transitions from driving cells"

set stream [open $::env(MODEL_SDC) w]
puts -nonewline $stream $kept$transitions
close $stream
read_sdc $::env(MODEL_SDC)

set corner $::env(CORNER)
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(TIMING_MODEL)

# Supply pins
# write_timing_model writes the supply ports as plain inputs. They become
# pg_pins at the corner's voltage, as in the kit's cell libraries.
set stream [open $::env(TIMING_MODEL)]
set text [read $stream]
close $stream
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "timing_model: no nominal voltage in $::env(TIMING_MODEL)"
}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern [string map [list NAME $name] {pin\("NAME"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}]
  set pg_pin [string map [list NAME $name TYPE $pg_type] "pg_pin(\"NAME\") {\n      voltage_name : NAME;\n      pg_type : TYPE;\n    }"]
  if {[regsub $pattern $text $pg_pin text] != 1} {
    error "timing_model: supply pin $name not found once in $::env(TIMING_MODEL)"
  }
  lappend supplies "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);"
}
if {[llength $supplies] == 0} {
  error "timing_model: the database has no supply ports"
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n[join $supplies \n]" text
set stream [open $::env(TIMING_MODEL) w]
puts -nonewline $stream $text
close $stream

set arcs [regexp -all -line {^\s*timing\s*\(} $text]
if {$arcs == 0} {
  error "timing_model: $::env(TIMING_MODEL) has no timing arcs"
}
puts "timing_model $::env(TIMING_MODEL): [regexp -all -line {^\s*pin\s*\(} $text] pins, $arcs arcs"
