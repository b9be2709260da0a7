# extraction of a routed database in a session of its own, for the routed-database repair (flow/eco.tcl):
# ECO_ODB is extracted into ECO_SPEF, and its slacks at both corners go into the repair's report under
# ECO_LABEL. OpenROAD's extractor leaves the database's wires such that a detailed router run in the same
# session afterwards finds pins that they do not reach (checkConnectivity, then Signal 11; shown on the
# platform's gcd with extract_parasitics and detailed_route alone), so the repair session reads this SPEF
# and never extracts, and this session writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# an instance named as a net makes the SPEF reader take that net's nodes for the instance's pins
# (STA-1652 on 2,095 clock nets of r13), so instances are renamed apart from nets before extraction;
# the repair session renames them in the same way before it reads this SPEF
source $::env(FLOW_DIR)/final_names.tcl
source $::env(FLOW_DIR)/eco_report.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
eco_slacks "routed, $::env(ECO_LABEL)"
if {$::env(ECO_LABEL) eq "after repair"} {
  foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $::eco_report
    report_checks -corner $corner -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $::eco_report
  }
}
