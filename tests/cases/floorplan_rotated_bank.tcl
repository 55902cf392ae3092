# Bank 3 turned from MX to R0, so its pins face away from its channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*bank*3*} [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}
