name,figure,value
llc_slice,bench_hit_latency_cycles,5
llc_slice,bench_hit_lines_per_kcycle,500
llc_slice,cell_area_um2,17389.5
llc_slice,core_area_um2,142472
llc_slice,die_area_um2,145816
llc_slice,excepted_endpoints,2828
llc_slice,exceptions,8
llc_slice,hold_slack_ns,-0.132667
llc_slice,max_delays_ns,11.176
llc_slice,period_ns,1.176
llc_slice,power_mw,199.642
llc_slice,setup_slack_ns,-0.468917
llc_slice,synth_cells,95486
llc_slice,timed_endpoints,86315
llc_slice,wire_length_um,1.90765e+06
