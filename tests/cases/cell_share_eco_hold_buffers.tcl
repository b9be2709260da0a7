# hold buffers worth 15% of the standard-cell area, named as flow/eco.tcl names the buffers that it
# puts ahead of the endpoints left by the hold repair
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set count [expr {int(ceil(0.15 * $area / ([$buffer getWidth] * [$buffer getHeight])))}]
set index 0
for {set i 0} {$i < $count} {incr i} {
  while {[$block findInst eco_hold_$index] ne "NULL"} {
    incr index
  }
  odb::dbInst_create $block $buffer eco_hold_$index
}
puts "expect: hold buffers take"
