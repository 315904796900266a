name,figure,value
burdekin,bench_backpressure_cycles,0
burdekin,bench_cycles_per_frame,200
burdekin,bench_level7_response_frames,57
burdekin,bench_stall_backpressure_cycles,82257
burdekin,bench_sustained_frames,2049
burdekin,cell_area_um2,957834
burdekin,core_area_um2,4.5073e+06
burdekin,die_area_um2,4.63026e+06
burdekin,excepted_endpoints,0
burdekin,exceptions,2
burdekin,hold_slack_ns,0.035891
burdekin,period_ns,9.76562
burdekin,power_mw,61.7429
burdekin,setup_slack_ns,0.101078
burdekin,synth_cells,53150
burdekin,timed_endpoints,24176
burdekin,wire_length_um,5.07442e+06
