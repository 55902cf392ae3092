# Holds the threshold-voltage mix of a wcu database to the SLVT limit

set slvt_limit 28.0
set failures 0

proc result {item passed figure} {
  if {$passed} {
    puts [format "PASS  %-28s %s" $item $figure]
  } else {
    puts [format "FAIL  %-28s %s" $item $figure]
    incr ::failures
  }
}

read_db $::env(FINAL_ODB)
puts "database: $::env(FINAL_ODB)"
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "case: $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells
# Logic cells are the standard cells that carry a signal, tie cells
# included. Well taps, fill and decaps (LEF classes CORE WELLTAP and CORE
# SPACER) and the SRAM macros are left out of the count.
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
set counts {}
set areas {}
set left_out {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr left_out macros
    continue
  }
  if {$type in $physical_types} {
    dict incr left_out [string tolower [string range $type 5 end]]
    continue
  }
  if {$type ni $logic_types || ![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> flavour]} {
    dict incr unknown "[$master getName] $type"
    continue
  }
  if {![dict exists $counts $flavour]} {
    dict set areas $flavour 0.0
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set total [tcl::mathop::+ 0 {*}[dict values $counts]]
set total_area [tcl::mathop::+ 0.0 {*}[dict values $areas]]
puts ""
puts [format "%-6s %8s %7s %10s %7s" vt cells share "area um2" share]
foreach flavour {L SL R SRAM} label {LVT SLVT RVT SRAM} {
  if {![dict exists $counts $flavour]} {
    continue
  }
  puts [format "%-6s %8d %6.1f%% %10.1f %6.1f%%" $label [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour] \
    [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}
puts [format "%-6s %8d %7s %10.1f" all $total "" $total_area]
puts "not counted: [expr {[dict size $left_out] ? $left_out : "nothing"}]"
puts ""

result "cell classes" [expr {[dict size $unknown] == 0}] \
  [string trim "[dict size $unknown] masters of no known class or threshold [lrange [dict keys $unknown] 0 4]"]
if {$total == 0} {
  result "slvt share" 0 "no logic cells found"
} else {
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  set share [expr {100.0 * $slvt / $total}]
  result "slvt share" [expr {$share <= $slvt_limit}] \
    [format "%.1f%% (%d of %d logic cells, limit %.0f%%; LVT is not limited)" $share $slvt $total $slvt_limit]
}

if {$failures > 0} {
  puts "vt mix check: $failures items failed"
  exit 1
}
puts "vt mix check: every item passed"
