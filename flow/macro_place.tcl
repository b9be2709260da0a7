source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set grid $floorplan::grid
set site $floorplan::site

lassign [floorplan::master_size fakeram7_2048x39] data_width data_height
lassign [floorplan::master_size fakeram7_64x256] tag_width tag_height
lassign [floorplan::master_size fakeregfile_128x64] rank_width rank_height

# the macros' pins lie on their left edge, so the left macro of a pair is mirrored (MY) and the
# pair's pins face the channel between them
proc place_memory {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# data row above the south band: word k in pair k/2, even words mirrored
set data [floorplan::find_macros fakeram7_2048x39 {g_word\\?\[(\d+)\\?\]}]
if {[dict size $data] != 16} {
  utl::error FLW 920 "found [dict size $data] data macros, expected 16"
}
lassign [floorplan::data_columns] columns
set data_y [floorplan::snap_up [expr {$core_bottom + $floorplan::south_band}] $grid]
for {set word 0} {$word < 16} {incr word} {
  set orientation [expr {$word % 2 ? "R0" : "MY"}]
  place_memory [dict get $data $word] [expr {$core_left + [lindex $columns $word]}] $data_y $orientation
}

# tag row below the north band
set tag_y [floorplan::snap [expr {$core_top - $floorplan::north_band - $tag_height}] $grid]
set compare_band [expr {$tag_y - $data_y - $data_height}]
if {$compare_band < $floorplan::compare_band_min} {
  utl::error FLW 921 "compare band is [format %.2f $compare_band] um tall"
}

# tag row from west to east: the tag macros of way half 0 (banks 0 and 2), the rank register file, those of
# way half 1 (banks 3 and 1), then the shadow pair. Every pin edge faces a logic region of its own, which
# holds that macro's read and write logic, and no pin edge faces another macro's pins. Two pin edges facing
# one channel (r13) crowded 1,042 pins into it and overflowed the global router there.
set tags [floorplan::find_macros fakeram7_64x256 {g_bank\\?\[(\d+)\\?\]}]
if {[dict size $tags] != 4} {
  utl::error FLW 923 "found [dict size $tags] tag macros, expected 4"
}
set shadows [floorplan::find_macros fakeram7_64x256 {g_shadow\\?\[(\d+)\\?\]}]
set rank [floorplan::find_macros fakeregfile_128x64 {(u_rank)}]
if {[dict size $rank] != 1} {
  utl::error FLW 922 "found [dict size $rank] rank register files, expected 1"
}
set regions [expr {4 + [dict size $shadows] + 1}]
set region [floorplan::snap [expr {($core_right - $core_left - (4 + [dict size $shadows]) * $tag_width - $rank_width - $floorplan::rank_gap - 1.0) / $regions}] $site]
if {$region < $floorplan::tag_region_min} {
  utl::error FLW 924 "tag row regions are [format %.2f $region] um wide"
}

# west of the rank register file: R0, pins west, each behind its region
set x $core_left
foreach bank {0 2} {
  set x [floorplan::snap_up [expr {$x + $region}] $site]
  place_memory [dict get $tags $bank] $x $tag_y R0
  set x [expr {$x + $tag_width}]
}
set x [floorplan::snap_up [expr {$x + $region}] $site]
set rank_x $x
set rank_y [floorplan::snap [expr {$tag_y + $tag_height - $rank_height}] $grid]
place_memory [dict get $rank u_rank] $rank_x $rank_y R0

# east of it: MY, pins east, each ahead of its region
set x [floorplan::snap_up [expr {$rank_x + $rank_width + $floorplan::rank_gap}] $site]
set east {}
foreach bank {3 1} {
  lappend east [dict get $tags $bank]
}
dict for {index inst} $shadows {
  lappend east $inst
}
foreach inst $east {
  place_memory $inst $x $tag_y MY
  set x [floorplan::snap_up [expr {$x + $tag_width + $region}] $site]
}
if {$x > $core_right + $site} {
  utl::error FLW 925 "tag row ends at [format %.2f $x] um, past the core"
}

# keep-outs: the placer leaves the mouths of the data channels to the wires that enter them
proc soft_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
set mouth 4.32
for {set pair 0} {$pair < 8} {incr pair} {
  set left [expr {$core_left + [lindex $columns [expr {2 * $pair}]] + $data_width}]
  set right [expr {$core_left + [lindex $columns [expr {2 * $pair + 1}]]}]
  soft_blockage $left $data_y $right [expr {$data_y + $mouth}]
  soft_blockage $left [expr {$data_y + $data_height - $mouth}] $right [expr {$data_y + $data_height}]
}
