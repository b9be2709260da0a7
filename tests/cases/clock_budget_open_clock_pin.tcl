# one flop's clock pin left open
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    puts "expect: [string map {\\ {}} [$inst getName]]/CLK"
    break
  }
}
