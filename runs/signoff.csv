name,figure,value
cse_slice,bench_frame_cycles,549
cse_slice,cell_area_um2,691684
cse_slice,core_area_um2,1.67315e+06
cse_slice,die_area_um2,1.91217e+06
cse_slice,excepted_endpoints,0
cse_slice,exceptions,4
cse_slice,hold_slack_ns,0.044039
cse_slice,period_ns,7.692
cse_slice,power_mw,62.312
cse_slice,setup_slack_ns,0.07473
cse_slice,synth_cells,34822
cse_slice,timed_endpoints,23168
cse_slice,wire_length_um,2.584e+06
eco_cse_slice,bench_frame_cycles,549
eco_cse_slice,cell_area_um2,698807
eco_cse_slice,core_area_um2,1.67315e+06
eco_cse_slice,die_area_um2,1.91217e+06
eco_cse_slice,excepted_endpoints,0
eco_cse_slice,exceptions,4
eco_cse_slice,hold_slack_ns,0.062125
eco_cse_slice,period_ns,7.692
eco_cse_slice,power_mw,63.7836
eco_cse_slice,setup_slack_ns,0.095318
eco_cse_slice,synth_cells,34822
eco_cse_slice,timed_endpoints,23168
eco_cse_slice,wire_length_um,2.60657e+06
eco_uvira_cse,bench_frame_cycles,549
eco_uvira_cse,cell_area_um2,629980
eco_uvira_cse,core_area_um2,9.38333e+06
eco_uvira_cse,die_area_um2,9.38333e+06
eco_uvira_cse,excepted_endpoints,7796
eco_uvira_cse,exceptions,22
eco_uvira_cse,hold_slack_ns,0.079382
eco_uvira_cse,max_delays_ns,77
eco_uvira_cse,period_ns,7.692
eco_uvira_cse,power_mw,285.593
eco_uvira_cse,setup_slack_ns,0.580886
eco_uvira_cse,synth_cells,31050
eco_uvira_cse,timed_endpoints,30143
eco_uvira_cse,wire_length_um,3.04189e+06
uvira_cse,bench_frame_cycles,549
uvira_cse,cell_area_um2,630279
uvira_cse,core_area_um2,9.38333e+06
uvira_cse,die_area_um2,9.38333e+06
uvira_cse,excepted_endpoints,7796
uvira_cse,exceptions,22
uvira_cse,hold_slack_ns,0.091783
uvira_cse,max_delays_ns,77
uvira_cse,period_ns,7.692
uvira_cse,power_mw,279.438
uvira_cse,setup_slack_ns,0.966907
uvira_cse,synth_cells,31050
uvira_cse,timed_endpoints,30143
uvira_cse,wire_length_um,3.04167e+06
