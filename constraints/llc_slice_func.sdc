# functional mode, times in ps and loads in fF

# clk
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan enable low: flops capture their functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# scan mode low: the control registers take the synchronized reset, not rst_n
set_case_analysis 0 [get_ports scan_mode]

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

# inbound channel, north
set inbound_inputs [get_ports {in_valid in_vc in_header[*] in_data[*] in_be[*]}]
set_input_delay {*}$outside -max 470 $inbound_inputs
set_input_delay {*}$outside -min 0 $inbound_inputs
set_output_delay {*}$outside -max 470 [get_ports {in_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {in_credit[*]}]

# response channel, south
set response_outputs [get_ports {rsp_valid rsp_header[*] rsp_data[*]}]
set_output_delay {*}$outside -max 530 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs
set_input_delay {*}$outside -max 530 [get_ports rsp_credit]
set_input_delay {*}$outside -min 0 [get_ports rsp_credit]

# miss channel, south
set miss_outputs [get_ports {miss_valid miss_header[*] miss_data[*] miss_be[*]}]
set_output_delay {*}$outside -max 590 $miss_outputs
set_output_delay {*}$outside -min 0 $miss_outputs
set_input_delay {*}$outside -max 590 [get_ports miss_credit]
set_input_delay {*}$outside -min 0 [get_ports miss_credit]

# scan data ports carry nothing in this mode; they keep the budget of the channel on their edge
set_input_delay {*}$outside -max 470 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 530 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# rst_n is asynchronous to clk and only reaches the reset synchronizer here. Its assertion must
# arrive within one period wherever the clock is, and its release is resolved by the two stages,
# so it has no hold requirement.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
