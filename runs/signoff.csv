name,figure,value
burdekin,bench_backpressure_cycles,0
burdekin,bench_cycles_per_frame,200
burdekin,bench_level7_response_frames,57
burdekin,bench_stall_backpressure_cycles,81658
burdekin,bench_sustained_frames,2049
burdekin,cell_area_um2,1.04652e+06
burdekin,core_area_um2,4.46694e+06
burdekin,die_area_um2,4.58936e+06
burdekin,excepted_endpoints,0
burdekin,exceptions,1
burdekin,hold_slack_ns,0.034867
burdekin,period_ns,9.76562
burdekin,power_mw,48.6108
burdekin,setup_slack_ns,0.372886
burdekin,synth_cells,52965
burdekin,timed_endpoints,31652
burdekin,wire_length_um,4.96458e+06
burdekin_eco1,bench_backpressure_cycles,0
burdekin_eco1,bench_cycles_per_frame,200
burdekin_eco1,bench_level7_response_frames,57
burdekin_eco1,bench_stall_backpressure_cycles,82257
burdekin_eco1,bench_sustained_frames,2049
