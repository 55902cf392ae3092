# Deliberate test bug: LVT logic cells swapped for their SLVT twins until 30% of the logic is SLVT
set db [ord::get_db]
set logic {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  lappend logic $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set wanted [expr {int(ceil(0.30 * [llength $logic]))}]
set swapped 0
foreach inst $logic {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch]} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
    incr slvt
  }
}
puts "vt_mix_slvt_excess: $swapped cells swapped to SLVT, $slvt of [llength $logic] logic cells now SLVT"
