# Holds the upper clock wires of a wcu database to the clock-only route's record

set failures 0
proc result {item passed figure} {
  if {$passed} {
    puts [format "PASS  %-28s %s" $item $figure]
  } else {
    puts [format "FAIL  %-28s %s" $item $figure]
    incr ::failures
  }
}

foreach variable {FINAL_ODB CLOCK_ROUTE_RECORD} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    result "inputs" 0 "$variable names no file"
    exit 1
  }
}
foreach lef [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(FINAL_ODB)
source [file join [file dirname [info script]] .. flow clock_wires.tcl]
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Record of the clock-only route
set recorded [dict create]
set file [open $::env(CLOCK_ROUTE_RECORD)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  dict set recorded [lindex $line 0] $line
}
close $file

# Wires now
set upper [upper_clock_nets $block]
set differ {}
set loose {}
set segments 0
foreach net $upper {
  set name [$net getName]
  set now [expr {[$net getWire] eq "NULL" ? "$name no wire" : [wire_summary $net]}]
  if {![dict exists $recorded $name] || [dict get $recorded $name] ne $now} {
    lappend differ $name
    continue
  }
  if {[wire_types $net] ne "FIXED"} {
    lappend loose $name
  }
  foreach field [lrange $now 1 end] {
    if {[regexp {^M\d=(\d+)$} $field - count]} {
      incr segments $count
    }
  }
}
set missing [lmap name [dict keys $recorded] {expr {[$block findNet $name] eq "NULL" ? $name : [continue]}}]

puts "database: $::env(FINAL_ODB)"
puts "record: $::env(CLOCK_ROUTE_RECORD), [dict size $recorded] nets"
result "upper nets recorded" [expr {[llength $upper] == [dict size $recorded] && [llength $missing] == 0}] \
  "[llength $upper] upper nets, [dict size $recorded] in the record, [llength $missing] of those missing [lrange $missing 0 4]"
result "wires as drawn" [expr {[llength $differ] == 0}] \
  "[expr {[llength $upper] - [llength $differ]}] of [llength $upper] nets with the recorded segments and lengths, $segments segments; differ: [lrange $differ 0 4]"
result "wires fixed" [expr {[llength $loose] == 0}] "[llength $loose] nets not FIXED [lrange $loose 0 4]"
if {$failures > 0} {
  puts "clock wires check: $failures items failed"
  exit 1
}
puts "clock wires check: every item passed"
