name,figure,value
xpic,bench_block_cycles,906
xpic,bench_latency_cycles,2942
xpic,bench_mbist_end_ns,114128
xpic,bench_mbist_start_ns,76519
xpic,cell_area_um2,951506
xpic,core_area_um2,4.09805e+06
xpic,die_area_um2,4.36454e+06
xpic,excepted_endpoints,1830
xpic,exceptions,27
xpic,hold_slack_ns,0.077917
xpic,max_delays_ns,27.353
xpic,period_ns,7.353
xpic,power_mw,117.794
xpic,setup_slack_ns,0.243709
xpic,synth_cells,43771
xpic,timed_endpoints,66261
xpic,wire_length_um,4.66629e+06
