# hold buffers worth 15% of the standard-cell area, named as repair_timing -hold names them unless a case
# that sources this one gives another prefix and cell
if {![info exists hold_prefix]} {
  set hold_prefix hold
  set hold_cell BUFx4_ASAP7_75t_L
}
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $hold_cell]
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set count [expr {int(ceil(0.15 * $area / ([$buffer getWidth] * [$buffer getHeight])))}]
set index 900000
for {set i 0} {$i < $count} {incr i} {
  while {[$block findInst $hold_prefix$index] ne "NULL"} {
    incr index
  }
  odb::dbInst_create $block $buffer $hold_prefix$index
}
puts "expect: hold buffers take"
