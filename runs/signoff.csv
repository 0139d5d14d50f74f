name,figure,value
syg_bank,bench_bank_latency_cycles,7
syg_bank,cell_area_um2,2356.67
syg_bank,core_area_um2,16996.1
syg_bank,die_area_um2,17590.6
syg_bank,excepted_endpoints,0
syg_bank,exceptions,6
syg_bank,hold_slack_ns,0.009456
syg_bank,period_ns,0.943
syg_bank,power_mw,33.2099
syg_bank,setup_slack_ns,0.057257
syg_bank,synth_cells,13977
syg_bank,timed_endpoints,25428
syg_bank,wire_length_um,148985
syg_top,bench_accepted_per_kcycle,1000
syg_top,bench_verdict_latency_cycles,27
syg_top,cell_area_um2,7858.74
syg_top,core_area_um2,105836
syg_top,die_area_um2,107333
syg_top,excepted_endpoints,468
syg_top,exceptions,14
syg_top,hold_slack_ns,0.012314
syg_top,max_delays_ns,0.943
syg_top,period_ns,0.943
syg_top,power_mw,206.964
syg_top,setup_slack_ns,0
syg_top,synth_cells,37669
syg_top,timed_endpoints,99910
syg_top,wire_length_um,436322
syg_top_rst_prev,bench_accepted_per_kcycle,1000
syg_top_rst_prev,bench_verdict_latency_cycles,27
syg_top_rst_prev,cell_area_um2,8015.22
syg_top_rst_prev,core_area_um2,105836
syg_top_rst_prev,die_area_um2,107333
syg_top_rst_prev,excepted_endpoints,464
syg_top_rst_prev,exceptions,14
syg_top_rst_prev,hold_slack_ns,0.012895
syg_top_rst_prev,max_delays_ns,0.943
syg_top_rst_prev,period_ns,0.943
syg_top_rst_prev,power_mw,207.556
syg_top_rst_prev,setup_slack_ns,0
syg_top_rst_prev,synth_cells,37923
syg_top_rst_prev,timed_endpoints,99856
syg_top_rst_prev,wire_length_um,446735
