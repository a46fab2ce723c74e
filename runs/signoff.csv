name,figure,value
tbu_slice,bench_refresh_latency_cycles,14
tbu_slice,cell_area_um2,9947.23
tbu_slice,core_area_um2,15284.5
tbu_slice,die_area_um2,32667.9
tbu_slice,excepted_endpoints,0
tbu_slice,exceptions,4
tbu_slice,hold_slack_ns,0.005981
tbu_slice,period_ns,0.6779
tbu_slice,power_mw,133.888
tbu_slice,setup_slack_ns,0.016
tbu_slice,synth_cells,60609
tbu_slice,timed_endpoints,46614
tbu_slice,wire_length_um,410944
