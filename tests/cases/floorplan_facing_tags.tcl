# tag bank 2 turned to MY, so its pins face those of the rank register file
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_bank\\?\[2\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}
