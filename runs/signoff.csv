name,figure,value
tbu,bench_coef_gps,45.16
tbu,bench_coef_gps_latency8,45.16
tbu,bench_coef_gps_latency_jump,45.16
tbu,bench_cycles,4481
tbu,cell_area_um2,16570.3
tbu,core_area_um2,243034
tbu,die_area_um2,245199
tbu,excepted_endpoints,285
tbu,exceptions,17
tbu,hold_slack_ns,0.004344
tbu,max_delays_ns,14.3558
tbu,period_ns,0.6779
tbu,power_mw,614.387
tbu,setup_slack_ns,0.00175
tbu,synth_cells,69325
tbu,timed_endpoints,114982
tbu,wire_length_um,1.61904e+06
tbu_slice,bench_refresh_latency_cycles,14
tbu_slice,cell_area_um2,10042.6
tbu_slice,core_area_um2,15284.5
tbu_slice,die_area_um2,32667.9
tbu_slice,excepted_endpoints,0
tbu_slice,exceptions,4
tbu_slice,hold_slack_ns,0.002392
tbu_slice,period_ns,0.6779
tbu_slice,power_mw,134.494
tbu_slice,setup_slack_ns,0.005532
tbu_slice,synth_cells,58542
tbu_slice,timed_endpoints,46586
tbu_slice,wire_length_um,419537
