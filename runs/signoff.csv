name,figure,value
xpic,bench_latency_cycles,29
xpic,bench_msym_per_s,640
xpic,cell_area_um2,2.47716e+06
xpic,core_area_um2,4.79411e+06
xpic,die_area_um2,4.89668e+06
xpic,die_aspect,1.4999
xpic,excepted_endpoints,5166
xpic,exceptions,18
xpic,hold_slack_ns,0.0967
xpic,max_delays_ns,58.75
xpic,period_ns,6.25
xpic,power_mw,169.254
xpic,setup_slack_ns,0.168241
xpic,synth_cells,130312
xpic,timed_endpoints,66631
xpic,wire_length_um,9.26982e+06
