name,figure,value
dpe,bench_bin_cycles,1135
dpe,bench_frame_cycles,291741
dpe,cell_area_um2,486718
dpe,core_area_um2,4.47226e+06
dpe,die_area_um2,4.57251e+06
dpe,excepted_endpoints,3288
dpe,exceptions,14
dpe,frame_ms,3.64676
dpe,hold_slack_ns,0.049761
dpe,max_delays_ns,42.5
dpe,period_ns,12.5
dpe,power_mw,118.098
dpe,setup_slack_ns,1.73679
dpe,synth_cells,32169
dpe,timed_endpoints,33536
dpe,wire_length_um,3.35675e+06
dpe_100,bench_bin_cycles,1135
dpe_100,bench_frame_cycles,291741
dpe_100,cell_area_um2,502854
dpe_100,core_area_um2,4.47226e+06
dpe_100,die_area_um2,4.57251e+06
dpe_100,excepted_endpoints,3300
dpe_100,exceptions,14
dpe_100,frame_100_ms,2.91741
dpe_100,frame_ms,3.64676
dpe_100,hold_slack_ns,0.116735
dpe_100,max_delays_ns,30
dpe_100,period_ns,10
dpe_100,power_mw,141.295
dpe_100,setup_slack_ns,0.983634
dpe_100,synth_cells,33533
dpe_100,timed_endpoints,33588
dpe_100,wire_length_um,3.51475e+06
dpe_compact,bench_bin_cycles,1135
dpe_compact,bench_frame_cycles,291741
dpe_compact,cell_area_um2,482390
dpe_compact,core_area_um2,3.51295e+06
dpe_compact,die_area_um2,3.59804e+06
dpe_compact,excepted_endpoints,3466
dpe_compact,exceptions,14
dpe_compact,frame_ms,3.64676
dpe_compact,hold_slack_ns,0.046319
dpe_compact,max_delays_ns,42.5
dpe_compact,period_ns,12.5
dpe_compact,power_mw,118.059
dpe_compact,setup_slack_ns,1.55
dpe_compact,synth_cells,32073
dpe_compact,timed_endpoints,33627
dpe_compact,wire_length_um,3.03096e+06
dpe_eco,bench_bin_cycles,1135
dpe_eco,bench_frame_cycles,291741
dpe_eco,cell_area_um2,486718
dpe_eco,core_area_um2,4.47226e+06
dpe_eco,die_area_um2,4.57251e+06
dpe_eco,eco_changed_pct,0
dpe_eco,excepted_endpoints,3288
dpe_eco,exceptions,14
dpe_eco,frame_ms,3.64676
dpe_eco,hold_slack_ns,0.05633
dpe_eco,max_delays_ns,42.5
dpe_eco,period_ns,12.5
dpe_eco,power_mw,119.368
dpe_eco,setup_slack_ns,1.60236
dpe_eco,synth_cells,32169
dpe_eco,timed_endpoints,33536
dpe_eco,wire_length_um,3.35675e+06
dpe_fix,bench_bin_cycles,1135
dpe_fix,bench_frame_cycles,291741
dpe_fix,cell_area_um2,486718
dpe_fix,core_area_um2,4.47226e+06
dpe_fix,die_area_um2,4.57251e+06
dpe_fix,excepted_endpoints,3290
dpe_fix,exceptions,14
dpe_fix,fix_cells_changed,0
dpe_fix,frame_ms,3.64676
dpe_fix,hold_slack_ns,0.05633
dpe_fix,max_delays_ns,42.5
dpe_fix,period_ns,12.5
dpe_fix,power_mw,119.381
dpe_fix,setup_slack_ns,1.60232
dpe_fix,synth_cells,32213
dpe_fix,timed_endpoints,33542
dpe_fix,wire_length_um,3.35965e+06
dpe_rev3,bench_bin_cycles,1135
dpe_rev3,bench_frame_cycles,291741
dpe_rev3,cell_area_um2,486718
dpe_rev3,core_area_um2,4.47226e+06
dpe_rev3,die_area_um2,4.57251e+06
dpe_rev3,excepted_endpoints,3284
dpe_rev3,exceptions,14
dpe_rev3,fix_cells_changed,0
dpe_rev3,frame_ms,3.64676
dpe_rev3,hold_slack_ns,0.05633
dpe_rev3,max_delays_ns,42.5
dpe_rev3,period_ns,12.5
dpe_rev3,power_mw,119.382
dpe_rev3,setup_slack_ns,1.60229
dpe_rev3,synth_cells,32116
dpe_rev3,timed_endpoints,33536
dpe_rev3,wire_length_um,3.35986e+06
dpe_rev4,bench_bin_cycles,1135
dpe_rev4,bench_frame_cycles,291741
dpe_rev4,cell_area_um2,486718
dpe_rev4,core_area_um2,4.47226e+06
dpe_rev4,die_area_um2,4.57251e+06
dpe_rev4,excepted_endpoints,3284
dpe_rev4,exceptions,14
dpe_rev4,fix_cells_changed,0
dpe_rev4,frame_ms,3.64676
dpe_rev4,hold_slack_ns,0.05633
dpe_rev4,max_delays_ns,42.5
dpe_rev4,period_ns,12.5
dpe_rev4,power_mw,119.383
dpe_rev4,setup_slack_ns,1.60229
dpe_rev4,synth_cells,32073
dpe_rev4,timed_endpoints,33536
dpe_rev4,wire_length_um,3.36103e+06
