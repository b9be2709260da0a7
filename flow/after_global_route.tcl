# repair on the global routes' parasitics, sourced at the end of the global routing stage: slew,
# capacitance and fanout first, then setup, then hold at both corners, then slew and capacitance again.
# Each repair is followed by legal places for what it added and the changed nets routed again, as the
# flow's own repair rounds do.
# On r11's tree (4_cts.odb) global routing read -219.8 ps of setup at SS (946 endpoints) and 863 slew
# misses; these two repairs took that to +0.1 ps and 18 slew misses in 475 and 399 s on 6 threads.

proc grt_slacks {label} {
  set out [open [file join $::env(REPORTS_DIR) 5_1_grt_timing.rpt] a]
  foreach corner $::env(CORNERS) {
    set line [format "%s, %s: worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, %d slew and %d capacitance misses" \
      $label $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts $line
    puts $out $line
  }
  close $out
}

file delete [file join $::env(REPORTS_DIR) 5_1_grt_timing.rpt]
estimate_parasitics -global_routing
grt_slacks "global route, before repair"

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair_design.rpt]
estimate_parasitics -global_routing
grt_slacks "global route, after design repair"

repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair_timing.rpt]
estimate_parasitics -global_routing
grt_slacks "global route, after setup repair"

# the hold repair is bounded by the buffers it may add, 2% of the instances: on r15's tree it placed about
# one buffer every 1.6 s and ran past 400 iterations without moving the worst endpoint, and -max_iterations
# does not bound it. Reaching the bound (RSZ-0060) ends the repair and not the stage; what it leaves
# stands in the stage's report.
if {[catch {repair_timing_helper -hold -max_buffer_percent 2} message]} {
  puts "hold repair ended: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair_hold.rpt]
estimate_parasitics -global_routing
grt_slacks "global route, after hold repair"

# the timing repairs' new buffers and sizes can break slew again
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair_final.rpt]
estimate_parasitics -global_routing
grt_slacks "global route, after the last design repair"

# on r16 the last design repair (72 buffers on 70 nets) took setup at SS from +0.1 to -34.9 ps and hold at FF
# from +3.6 to -21.8 ps, so setup and hold are repaired once more on what it left
repair_timing_helper -setup
if {[catch {repair_timing_helper -hold -max_buffer_percent 1} message]} {
  puts "second hold repair ended: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) congestion_post_repair_last.rpt]
check_placement -verbose
estimate_parasitics -global_routing
grt_slacks "global route, after the second setup and hold repair"

foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    report_checks -corner $corner -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end \
      >> [file join $::env(REPORTS_DIR) 5_1_grt_timing.rpt]
  }
}

# the global routes' parasitics, one file a corner (5_1_grt_slow.spef, 5_1_grt_fast.spef), for the
# clock check at this stage (make check-clock FINAL_ODB=... FINAL_SPEF=...). On r15's tree they left 79
# clock nets without parasitics, the upper tree's among them, so that check could not be made there.
estimate_parasitics -global_routing -spef_file [file join $::env(RESULTS_DIR) 5_1_grt.spef]

# the detailed router reads the guides of the routes as they now stand
write_guides $::env(RESULTS_DIR)/route.guide
