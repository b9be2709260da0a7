# forty delay cells in front of the first data macro's clock pin
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set macro $inst
    break
  }
}
set pin [$macro findITerm clk]
set upstream [$pin getNet]
set box [$pin getBBox]
$pin disconnect
for {set i 0} {$i < 40} {incr i} {
  set cell [odb::dbInst_create $block $delay late_macro_delay_$i]
  $cell setLocation [expr {[$box xMin] - 2000}] [$box yMin]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $upstream
  set upstream [odb::dbNet_create $block late_macro_clock_$i]
  [$cell findITerm Y] connect $upstream
}
$pin connect $upstream
puts "expect: [string map {\\ {}} [$macro getName]]/clk"
