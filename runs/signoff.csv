name,figure,value
smu_tile,bench_cycles,8243
smu_tile,bench_dense_step_cycles,25.62
smu_tile,bench_half_step_cycles,16
smu_tile,bench_lanes,5
smu_tile,bench_load_step_cycles,32
smu_tile,bench_store_wave_cycles,128
smu_tile,cell_area_um2,3758.36
smu_tile,core_area_um2,7325.87
smu_tile,die_area_um2,7707.86
smu_tile,excepted_endpoints,0
smu_tile,exceptions,2
smu_tile,hold_slack_ns,0.002117
smu_tile,period_ns,0.943
smu_tile,power_mw,8.49387
smu_tile,setup_slack_ns,0.039084
smu_tile,synth_cells,23734
smu_tile,timed_endpoints,15007
smu_tile,wire_length_um,194519
smu_top,bench_cycles,8243
smu_top,bench_dense_step_cycles,25.62
smu_top,bench_half_step_cycles,16
smu_top,bench_lanes,5
smu_top,bench_load_step_cycles,32
smu_top,bench_store_wave_cycles,128
smu_top,cell_area_um2,4720.13
smu_top,core_area_um2,42556.6
smu_top,dense_step_ratio,1.00078
smu_top,die_area_um2,110141
smu_top,excepted_endpoints,4481
smu_top,exceptions,13
smu_top,half_step_ratio,1.25
smu_top,hold_slack_ns,0.012729
smu_top,max_delays_ns,0.943
smu_top,period_ns,0.943
smu_top,power_mw,125.675
smu_top,setup_slack_ns,0.066559
smu_top,synth_cells,23117
smu_top,timed_endpoints,25499
smu_top,wire_length_um,702356
