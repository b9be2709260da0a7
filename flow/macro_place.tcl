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
set trunk [expr {$core_left + [floorplan::trunk_x]}]

# rank register file just east of the clock trunk, its pins facing west into their own channel
set rank [floorplan::find_macros fakeregfile_128x64 {(u_rank)}]
if {[dict size $rank] != 1} {
  utl::error FLW 922 "found [dict size $rank] rank register files, expected 1"
}
set rank_x [floorplan::snap_up [expr {$trunk + $grid / 2}] $site]
set rank_y [floorplan::snap [expr {$tag_y + $tag_height - $rank_height}] $grid]
place_memory [dict get $rank u_rank] $rank_x $rank_y R0

# tag pairs on either side of the rank register file: bank bit 1 is set bit 6, bit 0 the way half
set tags [floorplan::find_macros fakeram7_64x256 {g_bank\\?\[(\d+)\\?\]}]
if {[dict size $tags] != 4} {
  utl::error FLW 923 "found [dict size $tags] tag macros, expected 4"
}
set x1 [floorplan::snap [expr {$rank_x - $floorplan::rank_channel - $tag_width}] $site]
set x0 [floorplan::snap [expr {$x1 - $floorplan::tag_channel - $tag_width}] $site]
set x2 [floorplan::snap_up [expr {$rank_x + $rank_width}] $site]
set x3 [floorplan::snap_up [expr {$x2 + $tag_width + $floorplan::tag_channel}] $site]
place_memory [dict get $tags 0] $x0 $tag_y MY
place_memory [dict get $tags 1] $x1 $tag_y R0
place_memory [dict get $tags 2] $x2 $tag_y MY
place_memory [dict get $tags 3] $x3 $tag_y R0

# shadow pair against the east edge
set shadows [floorplan::find_macros fakeram7_64x256 {g_shadow\\?\[(\d+)\\?\]}]
set shadow_x1 [floorplan::snap [expr {$core_right - $tag_width}] $site]
set shadow_x0 [floorplan::snap [expr {$shadow_x1 - $floorplan::shadow_channel - $tag_width}] $site]
if {$shadow_x0 < $x3 + $tag_width + $floorplan::rank_channel} {
  utl::error FLW 924 "shadow pair overlaps the east tag pair"
}
dict for {index inst} $shadows {
  if {$index == 0} {
    place_memory $inst $shadow_x0 $tag_y MY
  } else {
    place_memory $inst $shadow_x1 $tag_y R0
  }
}

# keep-outs: the placer leaves the tag and shadow channels to the macro pins and later hold
# buffers, and the mouths of the data channels to the wires that enter them
proc soft_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
foreach left [list $x0 $x2] {
  soft_blockage [expr {$left + $tag_width}] $tag_y [expr {$left + $tag_width + $floorplan::tag_channel}] [expr {$tag_y + $tag_height}]
}
if {[dict size $shadows] == 2} {
  soft_blockage [expr {$shadow_x0 + $tag_width}] $tag_y $shadow_x1 [expr {$tag_y + $tag_height}]
}
set mouth 4.32
for {set pair 0} {$pair < 8} {incr pair} {
  set left [expr {$core_left + [lindex $columns [expr {2 * $pair}]] + $data_width}]
  set right [expr {$core_left + [lindex $columns [expr {2 * $pair + 1}]]}]
  soft_blockage $left $data_y $right [expr {$data_y + $mouth}]
  soft_blockage $left [expr {$data_y + $data_height - $mouth}] $right [expr {$data_y + $data_height}]
}
