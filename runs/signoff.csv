name,figure,value
dpe,bench_bin_cycles,1135
dpe,bench_frame_cycles,291741
dpe,cell_area_um2,506632
dpe,core_area_um2,4.47226e+06
dpe,die_area_um2,4.57251e+06
dpe,excepted_endpoints,3284
dpe,exceptions,14
dpe,frame_ms,3.64676
dpe,hold_slack_ns,0.08828
dpe,max_delays_ns,42.5
dpe,period_ns,12.5
dpe,power_mw,138.179
dpe,setup_slack_ns,1.37523
dpe,synth_cells,32169
dpe,timed_endpoints,33534
dpe,wire_length_um,3.39305e+06
