# detailed routing, a resumed stage: the router resumed on the routes of the stage before
# (ROUTE_RESUME_FROM: 5_2_route_first.odb of flow/route.mk), in the windows that hold violations, for the
# steps ROUTE_RESUME_FIRST_STEP + 1 to ROUTE_RESUME_LAST_STEP of the schedule in flow/route_steps.tcl, or
# until no violation is left. Its routes go to ROUTE_RESUME_TO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_RESUME_FROM) 5_1_grt.sdc
source $::env(FLOW_DIR)/route_steps.tcl

set violations [resume_detailed_route $::env(ROUTE_RESUME_FIRST_STEP) $::env(ROUTE_RESUME_LAST_STEP) \
  $::env(REPORTS_DIR)/$::env(ROUTE_RESUME_DRC)]
puts "detailed routing stage ends with $violations violations"

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_RESUME_TO)
