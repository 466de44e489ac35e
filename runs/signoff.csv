name,figure,value
pta_slice,bench_beat_cycles,1
pta_slice,bench_cycles,7200
pta_slice,bench_descriptor_cycles,3
pta_slice,bench_workload_end_ns,171158
pta_slice,bench_workload_start_ns,164376
pta_slice,cell_area_um2,12960.4
pta_slice,core_area_um2,43492.7
pta_slice,die_area_um2,45349.6
pta_slice,excepted_endpoints,455
pta_slice,exceptions,11
pta_slice,hold_slack_ns,0.001445
pta_slice,max_delays_ns,24.823
pta_slice,period_ns,0.941
pta_slice,power_mw,144.34
pta_slice,setup_slack_ns,0.00659
pta_slice,synth_cells,75993
pta_slice,timed_endpoints,56776
pta_slice,wire_length_um,667813
