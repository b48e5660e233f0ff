name,figure,value
cse_slice,bench_frame_cycles,549
cse_slice,cell_area_um2,728694
cse_slice,core_area_um2,1.67315e+06
cse_slice,die_area_um2,1.91217e+06
cse_slice,excepted_endpoints,0
cse_slice,exceptions,4
cse_slice,hold_slack_ns,0.050738
cse_slice,period_ns,7.692
cse_slice,power_mw,64.9069
cse_slice,setup_slack_ns,0.278098
cse_slice,synth_cells,37591
cse_slice,timed_endpoints,23328
cse_slice,wire_length_um,2.69141e+06
eco_cse_slice,bench_frame_cycles,549
eco_cse_slice,cell_area_um2,731640
eco_cse_slice,core_area_um2,1.67315e+06
eco_cse_slice,die_area_um2,1.91217e+06
eco_cse_slice,excepted_endpoints,0
eco_cse_slice,exceptions,4
eco_cse_slice,hold_slack_ns,0.036723
eco_cse_slice,period_ns,7.692
eco_cse_slice,power_mw,65.8187
eco_cse_slice,setup_slack_ns,0.13885
eco_cse_slice,synth_cells,37591
eco_cse_slice,timed_endpoints,23328
eco_cse_slice,wire_length_um,2.7149e+06
eco_uvira_cse,bench_frame_cycles,549
eco_uvira_cse,cell_area_um2,627730
eco_uvira_cse,core_area_um2,9.38333e+06
eco_uvira_cse,die_area_um2,9.38333e+06
eco_uvira_cse,excepted_endpoints,7796
eco_uvira_cse,exceptions,22
eco_uvira_cse,hold_slack_ns,0.087342
eco_uvira_cse,max_delays_ns,77
eco_uvira_cse,period_ns,7.692
eco_uvira_cse,power_mw,292.784
eco_uvira_cse,setup_slack_ns,0.345397
eco_uvira_cse,synth_cells,31506
eco_uvira_cse,timed_endpoints,30143
eco_uvira_cse,wire_length_um,2.40345e+06
uvira_cse,bench_frame_cycles,549
uvira_cse,cell_area_um2,625126
uvira_cse,core_area_um2,9.38333e+06
uvira_cse,die_area_um2,9.38333e+06
uvira_cse,excepted_endpoints,7796
uvira_cse,exceptions,22
uvira_cse,hold_slack_ns,0.065435
uvira_cse,max_delays_ns,77
uvira_cse,period_ns,7.692
uvira_cse,power_mw,288.908
uvira_cse,setup_slack_ns,0.728532
uvira_cse,synth_cells,31506
uvira_cse,timed_endpoints,30143
uvira_cse,wire_length_um,2.39718e+06
