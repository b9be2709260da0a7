# two in five LVT and RVT cells swapped to their SLVT twins
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
  if {[incr index] % 5 >= 2} continue
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "expect: SLVT cells are"
