# wcu hand-off constraints of one mode

suppress_message STA 1212
define_corners SS FF
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner SS $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner FF $lib
}
read_db $::env(FINAL_ODB)
set design [[ord::get_db_block] getName]
foreach corner {SS FF} {
  read_spef -corner $corner $::env(VIEWS_DIR)/${design}_$corner.spef
}

# The committed constraints take their port budgets from the sign-off helpers,
# which measure the clock tree. Written back out, each budget names its
# reference register pin instead, so the file reads in any STA session that
# has the netlist.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC)

set stream [open $::env(VIEW_SDC)]
set text [read $stream]
close $stream
foreach word {at_mean_arrival clock_arrival} {
  if {[string first $word $text] >= 0} {
    error "sdc: $::env(VIEW_SDC) still calls $word"
  }
}
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
puts "sdc $::env(VIEW_SDC): [regexp -all -line {^create_(generated_)?clock } $text] clocks,\
  [regexp -all -line {^set_input_delay } $text] input and [regexp -all -line {^set_output_delay } $text] output delays,\
  [llength $references] reference pins"
