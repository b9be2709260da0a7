source [file join [file dirname [info script]] floorplan.tcl]

# south band: the line register, the response and miss queues and their output flops stay between
# the data row and the south pins. The region is inclusive, so other cells may share it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set data_bottom {}
foreach inst [dict values [floorplan::find_macros fakeram7_2048x39 {g_word\\?\[(\d+)\\?\]}]] {
  set bottom [[$inst getBBox] yMin]
  if {$data_bottom eq "" || $bottom < $data_bottom} {
    set data_bottom $bottom
  }
}
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

set region [odb::dbRegion_create $block south_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] [expr {$data_bottom - $halo}]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(rsp_queue|miss_queue)\.|^u_data\.line_q} [$inst getName]]} {
    $region addInst $inst
    incr members
  }
}
puts "south band: $members cells"
