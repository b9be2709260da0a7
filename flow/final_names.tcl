# an instance that shares its name with a net stops the netlist readers, which take both as one
# signal. The clock balance's delay buffers and their nets are numbered from one counter.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    if {![$inst rename "${name}_cell"]} {
      utl::error FLW 950 "cannot rename $name"
    }
    incr renamed
  }
}
puts "instances renamed apart from nets: $renamed"
