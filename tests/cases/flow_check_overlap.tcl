# data word 1 moved onto word 0 and turned upside down
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {g_word\\?\[0\\?\]} [$inst getName]]} { set word0 $inst }
  if {[regexp {g_word\\?\[1\\?\]} [$inst getName]]} { set word1 $inst }
}
$word1 setPlacementStatus PLACED
$word1 setOrient R180
$word1 setLocation {*}[$word0 getLocation]
