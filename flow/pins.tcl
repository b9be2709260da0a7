source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set middle [expr {double([$die xMin] + [$die xMax]) / 2 / $dbu}]
set trunk [expr {$core_left + [floorplan::trunk_x]}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# the clock enters above the trunk at the middle of the data row
place_pin -pin_name clk -layer M5 -location [list $trunk $die_top] -pin_size {0.024 0.5} -force_to_die_boundary

# inbound channel and scan inputs on the north edge
set north [ports_matching {^(rst_n|in_\w+|scan_en|scan_mode|scan_in)(\[\d+\])?$}]
set_io_pin_constraint -pin_names $north -region top:*

# response, miss and scan outputs in the middle 300 um of the south edge
set south [ports_matching {^(rsp_\w+|miss_\w+|scan_out)(\[\d+\])?$}]
set_io_pin_constraint -pin_names $south -region "bottom:[expr {$middle - 149}]-[expr {$middle + 149}]"
