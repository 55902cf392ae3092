# Worst setup and hold slack between clk and clk_reg at one corner, a report
# for the integration notes without a verdict. It fails when a corner's
# libraries, the database, the parasitics or a path group is missing.

set corner $::env(PAIR_CORNER)
set library_variable [dict get {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS} $corner]
if {![info exists ::env($library_variable)] || [llength $::env($library_variable)] == 0} {
  puts "clock pairs, $corner: $library_variable is not set"
  exit 1
}

# Design
suppress_message STA 1212
foreach lib $::env($library_variable) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
if {![file exists $::env(PAIR_SPEF)]} {
  puts "clock pairs, $corner: no parasitics at $::env(PAIR_SPEF)"
  exit 1
}
read_spef $::env(PAIR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
puts "clock pairs, $corner: $::env(FINAL_ODB) with $::env(PAIR_SPEF) and $::env(FUNC_SDC)"

# Worst register-to-register path of each direction
# The SDC holds scan_en at 0, as in sign-off's functional mode. Slack is in
# the libraries' unit, ps.
set missing 0
foreach {from to} {clk clk_reg clk_reg clk} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [all_registers -clock $from] -to [all_registers -clock $to] -path_delay $delay \
      -group_path_count 1]
    if {[llength $paths] == 0} {
      puts [format "%-6s %-5s %-8s %-8s no path" $corner $check $from $to]
      incr missing
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "%-6s %-5s %-8s %-8s %8.2f ps  %s -> %s" $corner $check $from $to $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
exit [expr {$missing > 0}]
