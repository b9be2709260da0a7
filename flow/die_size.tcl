source [file join [file dirname [info script]] floorplan.tcl]

# outline: as wide as the data row, as tall as the starting utilization allows
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # plain flops are counted at the size of the scan flops that replace them
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    lassign [floorplan::master_size SDFHx${drive}_ASAP7_75t_$flavour] width height
    set area [expr {$width * $height}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# tap and end cells take about 0.15% of the core
set tap_share 0.0015
lassign [floorplan::data_columns] columns core_width
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set core_height [expr {($cell_area + $macro_area) / ($utilization - $tap_share) / $core_width}]

# the bands need at least this height
lassign [floorplan::master_size fakeram7_2048x39] data_width data_height
lassign [floorplan::master_size fakeram7_64x256] tag_width tag_height
set least_height [expr {$floorplan::south_band + $data_height + $floorplan::compare_band_min \
  + $tag_height + $floorplan::north_band}]
if {$core_height < $least_height} {
  utl::warn FLW 901 "utilization target needs a core [format %.1f $core_height] um tall, the bands need [format %.1f $least_height] um"
  set core_height $least_height
}
set core_height [floorplan::snap_up $core_height 0.27]

set margin $floorplan::margin
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]"
puts [format "outline: cells %.0f um2 with scan flops, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
