name,figure,value
cse_slice,bench_frame_cycles,549
cse_slice,cell_area_um2,702944
cse_slice,core_area_um2,1.67315e+06
cse_slice,die_area_um2,1.91217e+06
cse_slice,excepted_endpoints,0
cse_slice,exceptions,4
cse_slice,hold_slack_ns,0.047556
cse_slice,period_ns,7.692
cse_slice,power_mw,64.0359
cse_slice,setup_slack_ns,0.137561
cse_slice,synth_cells,36021
cse_slice,timed_endpoints,22652
cse_slice,wire_length_um,2.58053e+06
uvira_cse,bench_frame_cycles,549
uvira_cse,cell_area_um2,621367
uvira_cse,core_area_um2,9.38333e+06
uvira_cse,die_area_um2,9.38333e+06
uvira_cse,excepted_endpoints,7806
uvira_cse,exceptions,18
uvira_cse,hold_slack_ns,0.072497
uvira_cse,max_delays_ns,77
uvira_cse,period_ns,7.692
uvira_cse,power_mw,285.287
uvira_cse,setup_slack_ns,0.407713
uvira_cse,synth_cells,31491
uvira_cse,timed_endpoints,30146
uvira_cse,wire_length_um,2.32524e+06
