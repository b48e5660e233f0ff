name,figure,value
cse_slice,bench_frame_cycles,549
cse_slice,cell_area_um2,703180
cse_slice,core_area_um2,1.67315e+06
cse_slice,die_area_um2,1.91217e+06
cse_slice,excepted_endpoints,0
cse_slice,exceptions,4
cse_slice,hold_slack_ns,0.020053
cse_slice,period_ns,7.692
cse_slice,power_mw,63.2699
cse_slice,setup_slack_ns,0.191642
cse_slice,synth_cells,35132
cse_slice,timed_endpoints,23168
cse_slice,wire_length_um,2.62479e+06
eco_cse_slice,bench_frame_cycles,549
eco_cse_slice,cell_area_um2,697390
eco_cse_slice,core_area_um2,1.67315e+06
eco_cse_slice,die_area_um2,1.91217e+06
eco_cse_slice,excepted_endpoints,0
eco_cse_slice,exceptions,4
eco_cse_slice,hold_slack_ns,0.024715
eco_cse_slice,period_ns,7.692
eco_cse_slice,power_mw,62.9492
eco_cse_slice,setup_slack_ns,0.129286
eco_cse_slice,synth_cells,34822
eco_cse_slice,timed_endpoints,23168
eco_cse_slice,wire_length_um,2.58316e+06
eco_uvira_cse,bench_frame_cycles,549
eco_uvira_cse,cell_area_um2,635942
eco_uvira_cse,core_area_um2,9.38333e+06
eco_uvira_cse,die_area_um2,9.38333e+06
eco_uvira_cse,excepted_endpoints,7796
eco_uvira_cse,exceptions,22
eco_uvira_cse,hold_slack_ns,0.034824
eco_uvira_cse,max_delays_ns,77
eco_uvira_cse,period_ns,7.692
eco_uvira_cse,power_mw,283.432
eco_uvira_cse,setup_slack_ns,0.624227
eco_uvira_cse,synth_cells,31050
eco_uvira_cse,timed_endpoints,30143
eco_uvira_cse,wire_length_um,2.92202e+06
rate_cse_slice,bench_frame_cycles,549
rate_cse_slice,cell_area_um2,699435
rate_cse_slice,cells_changed,245
rate_cse_slice,core_area_um2,1.67315e+06
rate_cse_slice,die_area_um2,1.91217e+06
rate_cse_slice,excepted_endpoints,0
rate_cse_slice,exceptions,4
rate_cse_slice,hold_slack_ns,0.023723
rate_cse_slice,period_ns,7.692
rate_cse_slice,power_mw,62.9517
rate_cse_slice,setup_slack_ns,0.115382
rate_cse_slice,synth_cells,35067
rate_cse_slice,timed_endpoints,23168
rate_cse_slice,wire_length_um,2.59749e+06
rate_uvira_cse,bench_frame_cycles,549
rate_uvira_cse,cell_area_um2,636210
rate_uvira_cse,cells_changed,138
rate_uvira_cse,core_area_um2,9.38333e+06
rate_uvira_cse,die_area_um2,9.38333e+06
rate_uvira_cse,excepted_endpoints,7796
rate_uvira_cse,exceptions,22
rate_uvira_cse,hold_slack_ns,0.036428
rate_uvira_cse,max_delays_ns,77
rate_uvira_cse,period_ns,7.692
rate_uvira_cse,power_mw,283.445
rate_uvira_cse,setup_slack_ns,0.401404
rate_uvira_cse,synth_cells,31518
rate_uvira_cse,timed_endpoints,30143
rate_uvira_cse,wire_length_um,2.93819e+06
uvira_cse,bench_frame_cycles,549
uvira_cse,cell_area_um2,638979
uvira_cse,core_area_um2,9.38333e+06
uvira_cse,die_area_um2,9.38333e+06
uvira_cse,excepted_endpoints,7916
uvira_cse,exceptions,22
uvira_cse,hold_slack_ns,0.031095
uvira_cse,max_delays_ns,77
uvira_cse,period_ns,7.692
uvira_cse,power_mw,286.379
uvira_cse,setup_slack_ns,0.180833
uvira_cse,synth_cells,30943
uvira_cse,timed_endpoints,30503
uvira_cse,wire_length_um,3.09997e+06
