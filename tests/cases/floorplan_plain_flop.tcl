# one scan flop swapped back to a plain flop
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFHx1* [[$inst getMaster] getName]]} break
}
set name [$inst getName]
set location [$inst getLocation]
set nets {}
foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
odb::dbInst_destroy $inst
set flop [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L] $name]
dict for {pin net} $nets { if {$net ne "NULL"} { [$flop findITerm $pin] connect $net } }
$flop setLocation {*}$location
$flop setPlacementStatus PLACED
