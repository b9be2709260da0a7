# the rank register file's ground pin left open
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    [$inst findITerm VSS] disconnect
  }
}
