name,figure,value
bdof_satd,bench_candidate_cycles,36
bdof_satd,bench_lanes,8
bdof_satd,candidate_cycles_x_lanes,288
bdof_satd,cell_area_um2,9041.25
bdof_satd,core_area_um2,31933.7
bdof_satd,die_area_um2,33590
bdof_satd,excepted_endpoints,722
bdof_satd,exceptions,21
bdof_satd,hold_slack_ns,0.004178
bdof_satd,max_delays_ns,1
bdof_satd,period_ns,1
bdof_satd,power_mw,78.4108
bdof_satd,setup_slack_ns,0.031477
bdof_satd,synth_cells,48253
bdof_satd,timed_endpoints,46653
bdof_satd,wire_length_um,549738
