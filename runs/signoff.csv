name,figure,value
prs_engine,bench_full_end_ns,20360
prs_engine,bench_full_start_ns,2542.27
prs_engine,bench_idle_end_ns,112093
prs_engine,bench_idle_start_ns,108023
prs_engine,bench_report_interval_cycles,28940
prs_engine,bench_transform_cycles,26728
prs_engine,cell_area_um2,14772
prs_engine,core_area_um2,49478
prs_engine,die_area_um2,51459.7
prs_engine,die_aspect,1.5
prs_engine,excepted_endpoints,60
prs_engine,exceptions,10
prs_engine,hold_slack_ns,0.009665
prs_engine,max_delays_ns,10.74
prs_engine,period_ns,0.74
prs_engine,power_mw,95.7127
prs_engine,setup_slack_ns,0.049694
prs_engine,synth_cells,82681
prs_engine,timed_endpoints,75735
prs_engine,wire_length_um,974524
prs_engine_1500,bench_full_end_ns,18465.8
prs_engine_1500,bench_full_start_ns,2429.9
prs_engine_1500,bench_idle_end_ns,101841
prs_engine_1500,bench_idle_start_ns,97773.8
prs_engine_1500,bench_report_interval_cycles,29094
prs_engine_1500,bench_transform_cycles,26728
prs_engine_1500,cell_area_um2,15029.8
prs_engine_1500,core_area_um2,49478
prs_engine_1500,die_area_um2,51459.7
prs_engine_1500,die_aspect,1.5
prs_engine_1500,excepted_endpoints,60
prs_engine_1500,exceptions,10
prs_engine_1500,hold_slack_ns,0.009701
prs_engine_1500,max_delays_ns,10.666
prs_engine_1500,period_ns,0.666
prs_engine_1500,power_mw,105.029
prs_engine_1500,setup_slack_ns,0.038018
prs_engine_1500,synth_cells,84185
prs_engine_1500,timed_endpoints,75735
prs_engine_1500,wire_length_um,1.02576e+06
