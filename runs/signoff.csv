name,figure,value
xpic,bench_latency_cycles,29
xpic,bench_msym_per_s,640
xpic,cell_area_um2,2.45331e+06
xpic,core_area_um2,4.79411e+06
xpic,die_area_um2,4.89668e+06
xpic,die_aspect,1.4999
xpic,excepted_endpoints,4942
xpic,exceptions,18
xpic,hold_slack_ns,0.093087
xpic,max_delays_ns,58.75
xpic,period_ns,6.25
xpic,power_mw,169.679
xpic,setup_slack_ns,0.094562
xpic,synth_cells,129907
xpic,timed_endpoints,65959
xpic,wire_length_um,8.9764e+06
