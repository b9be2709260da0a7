# the clock pin of one data macro left open
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    [$inst findITerm clk] disconnect
    puts "expect: [string map {\\ {}} [$inst getName]]/clk has no propagated rising clk edge"
    break
  }
}
