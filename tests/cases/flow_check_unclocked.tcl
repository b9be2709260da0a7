# one response flop loses its clock
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *rsp* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    break
  }
}
