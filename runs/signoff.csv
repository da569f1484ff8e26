name,figure,value
xpic,bench_block_cycles,906
xpic,bench_latency_cycles,2942
xpic,bench_mbist_end_ns,114128
xpic,bench_mbist_start_ns,76519
xpic,cell_area_um2,963889
xpic,core_area_um2,4.09805e+06
xpic,die_area_um2,4.36454e+06
xpic,excepted_endpoints,1828
xpic,exceptions,27
xpic,hold_slack_ns,0.078226
xpic,max_delays_ns,27.353
xpic,period_ns,7.353
xpic,power_mw,116.792
xpic,setup_slack_ns,0.387316
xpic,synth_cells,43771
xpic,timed_endpoints,66278
xpic,wire_length_um,4.66144e+06
xpic_1_1,bench_block_cycles,906
xpic_1_1,bench_latency_cycles,2942
xpic_1_1,bench_mbist_end_ns,114128
xpic_1_1,bench_mbist_start_ns,76519
xpic_1_1,cell_area_um2,963889
xpic_1_1,core_area_um2,4.09805e+06
xpic_1_1,die_area_um2,4.36454e+06
xpic_1_1,excepted_endpoints,1828
xpic_1_1,exceptions,27
xpic_1_1,hold_slack_ns,0.077976
xpic_1_1,max_delays_ns,27.353
xpic_1_1,period_ns,7.353
xpic_1_1,power_mw,116.792
xpic_1_1,setup_slack_ns,0.387352
xpic_1_1,synth_cells,43687
xpic_1_1,timed_endpoints,66278
xpic_1_1,wire_length_um,4.66225e+06
xpic_2_0,bench_block_cycles,906
xpic_2_0,bench_latency_cycles,2942
xpic_2_0,bench_mbist_end_ns,114128
xpic_2_0,bench_mbist_start_ns,76519
xpic_2_0,cell_area_um2,912455
xpic_2_0,core_area_um2,4.09805e+06
xpic_2_0,die_area_um2,4.36454e+06
xpic_2_0,excepted_endpoints,1830
xpic_2_0,exceptions,27
xpic_2_0,hold_slack_ns,0.070983
xpic_2_0,max_delays_ns,27.353
xpic_2_0,period_ns,7.353
xpic_2_0,power_mw,104.172
xpic_2_0,setup_slack_ns,0.641315
xpic_2_0,synth_cells,44105
xpic_2_0,timed_endpoints,66276
xpic_2_0,wire_length_um,4.51385e+06
xpic_3_0,bench_block_cycles,906
xpic_3_0,bench_latency_cycles,2942
xpic_3_0,bench_mbist_end_ns,114128
xpic_3_0,bench_mbist_start_ns,76519
xpic_3_0,cell_area_um2,888461
xpic_3_0,core_area_um2,4.09805e+06
xpic_3_0,die_area_um2,4.36454e+06
xpic_3_0,excepted_endpoints,1828
xpic_3_0,exceptions,27
xpic_3_0,hold_slack_ns,0.078635
xpic_3_0,max_delays_ns,27.353
xpic_3_0,period_ns,7.353
xpic_3_0,power_mw,85.5753
xpic_3_0,setup_slack_ns,0.787736
xpic_3_0,synth_cells,40480
xpic_3_0,timed_endpoints,65152
xpic_3_0,wire_length_um,4.60443e+06
xpic_4_0,bench_block_cycles,906
xpic_4_0,bench_latency_cycles,2942
xpic_4_0,bench_mbist_end_ns,98765
xpic_4_0,bench_mbist_start_ns,66797
xpic_4_0,cell_area_um2,917386
xpic_4_0,core_area_um2,4.09805e+06
xpic_4_0,die_area_um2,4.36454e+06
xpic_4_0,excepted_endpoints,1662
xpic_4_0,exceptions,29
xpic_4_0,hold_slack_ns,0.086129
xpic_4_0,max_delays_ns,43.5
xpic_4_0,period_ns,6.25
xpic_4_0,power_mw,102.622
xpic_4_0,setup_slack_ns,0.169956
xpic_4_0,synth_cells,41100
xpic_4_0,timed_endpoints,65148
xpic_4_0,wire_length_um,4.61896e+06
xpic_5_0,bench_block_cycles,906
xpic_5_0,bench_latency_cycles,2942
xpic_5_0,bench_mbist_end_ns,98765
xpic_5_0,bench_mbist_start_ns,66797
xpic_5_0,cell_area_um2,912213
xpic_5_0,core_area_um2,4.10735e+06
xpic_5_0,die_area_um2,4.32118e+06
xpic_5_0,excepted_endpoints,1772
xpic_5_0,exceptions,29
xpic_5_0,hold_slack_ns,0.083494
xpic_5_0,max_delays_ns,43.5
xpic_5_0,period_ns,6.25
xpic_5_0,power_mw,99.7587
xpic_5_0,setup_slack_ns,0.153319
xpic_5_0,synth_cells,41251
xpic_5_0,timed_endpoints,65195
xpic_5_0,wire_length_um,4.37616e+06
