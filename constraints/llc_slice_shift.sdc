# scan shift mode, times in ps and loads in fF

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan enable high: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# scan mode high: rst_n replaces the synchronized reset, so no scan flop drives a reset
set_case_analysis 1 [get_ports scan_mode]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they take a wider derate
set memories [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# channel ports
set channel_inputs [get_ports {in_valid in_vc in_header[*] in_data[*] in_be[*] rsp_credit miss_credit}]
set channel_outputs [get_ports {in_credit[*] rsp_valid rsp_header[*] rsp_data[*] miss_valid miss_header[*] miss_data[*] miss_be[*]}]
set_input_delay {*}$outside -max 3000 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 3000 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# rst_n is asynchronous to clk. Here it reaches the reset synchronizer and, through the scan
# bypass, the control registers' reset logic. It must arrive within one shift period wherever
# the clock is, and it is held steady around every capture, so it has no hold requirement.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
