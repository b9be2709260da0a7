# the south band binds global placement only: buffering, the clock tree and every legalization
# after it place cells without regions, near where the global placer left them
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# scan chains, stitched now that the flops have their places
source $::env(FLOW_DIR)/scan_stitch.tcl

# supplies of the buffers that the timing-driven placer and port buffering added, and of the lockup latches
global_connect

# timing after global placement at each corner, with the scan flops in
set report [file join $::env(REPORTS_DIR) 3_3_place_gp_timing.rpt]
file delete $report
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set worst [sta::worst_slack -corner $corner -max]
  set total [sta::total_negative_slack -corner $corner -max]
  puts "$corner: worst slack [format %.1f $worst] ps, total negative slack [format %.1f $total] ps"
  report_checks -corner $corner -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report
  report_checks -corner $corner -path_delay max -group_path_count 8 -endpoint_path_count 1 -fields {slew cap fanout} >> $report
}
