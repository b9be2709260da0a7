# one scan flop's SI taken off its chain and tied to its own D
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} break
}
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect [[$inst findITerm D] getNet]
