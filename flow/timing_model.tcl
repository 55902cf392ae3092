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
# scan enable is left free, so the view also carries the scan ports' arcs and
# the chip's case analysis picks the mode.
set stream [open $::env(FUNC_SDC)]
set lines [split [read $stream] \n]
close $stream
set kept {}
set dropped 0
set command ""
foreach line $lines {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*set_driving_cell\s} $command] || [regexp {^\s*set_case_analysis\s.*scan_en} $command]} {
    incr dropped
  } else {
    append kept $command
  }
  set command ""
}
if {$command ne ""} {
  error "timing_model: $::env(FUNC_SDC) ends inside a command"
}
set stream [open $::env(MODEL_SDC) w]
puts -nonewline $stream $kept
close $stream
puts "timing_model: $dropped driving cell and scan enable commands dropped"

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
