source [file join [file dirname [info script]] floorplan.tcl]

# south band: the response and miss queues, their output flops and the logic that serves only them
# stay between the data row and the south pins, in global placement. The line register is left out: held in
# the band as well, its paths from the decoders missed by up to 184 ps.
#
# The global placer keeps a group's cells inside the group's region and all other cells outside it, and
# a region without a group binds nothing. The detailed placer would keep every later buffer out of the
# region as well, so the hook after global placement removes the group and the region.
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
set group [odb::dbGroup_create $region south_band_cells]

# a combinational standard cell, as opposed to a register, latch, clock gate, physical cell or macro
proc south_band_combinational {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    return 0
  }
  return [expr {![regexp {^(SDF|DFF|DHL|DLL|ICG|TAP|FILL|DECAP)} [$master getName]]}]
}

# registers of the queues
set in_band [dict create]
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_(rsp_queue|miss_queue)\.} $name]} {
    $region addInst $inst
    $group addInst $inst
    dict set in_band $name 1
    lappend registers $inst
  }
}

# logic that feeds only band cells, walked back from the queues' registers. The push registers' inputs
# are not followed: they are loaded from the issue logic, which stays where it is, across the die.
set frontier {}
foreach inst $registers {
  if {[regexp {^u_(rsp_queue|miss_queue)\.} [$inst getName]] && ![regexp {\.push_} [$inst getName]]} {
    lappend frontier $inst
  }
}
proc south_band_feeds_only {inst in_band} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![dict exists $in_band [[$load getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}
set logic 0
for {set round 0} {$round < 32 && [llength $frontier]} {incr round} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        if {[dict exists $in_band [$cell getName]] || ![south_band_combinational $cell]} continue
        if {![south_band_feeds_only $cell $in_band]} continue
        dict set in_band [$cell getName] 1
        $region addInst $cell
        $group addInst $cell
        lappend next $cell
        incr logic
      }
    }
  }
  set frontier $next
}
puts "south band: [llength $registers] registers, $logic cells of their logic"
