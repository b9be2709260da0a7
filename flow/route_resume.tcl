# detailed routing, second stage: the router resumed on the routes of the first stage (5_2_route_first.odb,
# flow/route.mk), in the windows that hold violations, until none is left or 40 steps have run; then
# 5_2_route.odb for the fill cells, as the stock stage writes it
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_first.odb 5_1_grt.sdc
source $::env(FLOW_DIR)/route_steps.tcl

set violations [resume_detailed_route 40 $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "detailed routing ends with $violations violations"

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
