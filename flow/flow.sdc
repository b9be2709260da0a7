# the flow times the functional mode with scan_en and scan_mode free, so that repair also sees the
# shift paths (chain data into SI, scan_en to the flops and clock gates) and fixes their hold. The
# sign-off modes hold both by case analysis.
source $::env(PROJECT_DIR)/constraints/llc_slice_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
