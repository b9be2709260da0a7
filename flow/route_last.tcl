# detailed routing, the last stage: the router resumed on the third stage's routes (ROUTE_RESUME_FROM) for
# the steps ROUTE_RESUME_FIRST_STEP + 1 to ROUTE_RESUME_LAST_STEP of the schedule in flow/route_steps.tcl,
# or until no violation is left, into ROUTE_RESUME_TO. Where a step breaks nets (DRT-0206), the guard
# (flow/route_guard.tcl) writes the routes and removes the wires of the nets under a non-default rule, and
# the router is started again in this session: its check step routes those nets whole, and the schedule goes
# on after the step that broke them. Each start costs the router's pin access and check step again (about
# 10 and 58 min on r20's database), so a third break ends the stage with an error.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_RESUME_FROM) 5_1_grt.sdc
source $::env(FLOW_DIR)/route_steps.tcl
source $::env(FLOW_DIR)/route_guard.tcl

set first_step $::env(ROUTE_RESUME_FIRST_STEP)
set breaks 0
while {[set violations [guarded_resume $first_step $::env(ROUTE_RESUME_LAST_STEP) \
    $::env(REPORTS_DIR)/$::env(ROUTE_RESUME_DRC)]] < 0} {
  incr breaks
  if {$breaks >= 3} {
    utl::error FLW 962 "the router broke nets $breaks times; the last stage ends without a database"
  }
  set first_step $::route_guard_next_step
}
puts "last routing stage ends with $violations violations after $breaks breaks"

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 963 "the last routing stage leaves unrouted nets"
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_RESUME_TO)
