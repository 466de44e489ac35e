name,figure,value
pta_slice,bench_beat_cycles,1
pta_slice,bench_cycles,7200
pta_slice,bench_descriptor_cycles,3
pta_slice,bench_workload_end_ns,171158
pta_slice,bench_workload_start_ns,164376
pta_slice,cell_area_um2,12677.7
pta_slice,core_area_um2,43492.7
pta_slice,die_area_um2,45349.6
pta_slice,excepted_endpoints,434
pta_slice,exceptions,10
pta_slice,hold_slack_ns,0.002803
pta_slice,max_delays_ns,14.823
pta_slice,period_ns,0.941
pta_slice,power_mw,143.32
pta_slice,setup_slack_ns,0.000999
pta_slice,synth_cells,74013
pta_slice,timed_endpoints,56072
pta_slice,wire_length_um,651102
