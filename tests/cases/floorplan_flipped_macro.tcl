# data word 5 turned to MX, so its pins no longer face its pair's channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {g_word\\?\[5\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}
