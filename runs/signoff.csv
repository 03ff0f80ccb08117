name,figure,value
cfg_tile,bench_commit_cycles,6
cfg_tile,bench_peak_complement_fraction,1
cfg_tile,bench_peak_end_ns,4387
cfg_tile,bench_peak_start_ns,765
cfg_tile,bench_peak_writes_per_port_cycle,0.9938
cfg_tile,bench_reload_cycles,194
cfg_tile,cell_area_um2,6121.89
cfg_tile,core_area_um2,9455.89
cfg_tile,die_area_um2,9894.06
cfg_tile,excepted_endpoints,0
cfg_tile,exceptions,2
cfg_tile,hold_slack_ns,0.007229
cfg_tile,period_ns,0.666665
cfg_tile,power_mw,23.5978
cfg_tile,setup_slack_ns,0.058208
cfg_tile,synth_cells,22375
cfg_tile,timed_endpoints,49204
cfg_tile,wire_length_um,182781
cfg_tile_1600,bench_commit_cycles,6
cfg_tile_1600,bench_peak_complement_fraction,1
cfg_tile_1600,bench_peak_end_ns,4110
cfg_tile_1600,bench_peak_start_ns,716
cfg_tile_1600,bench_peak_writes_per_port_cycle,0.9938
cfg_tile_1600,bench_reload_cycles,194
cfg_tile_1600,cell_area_um2,6121.89
cfg_tile_1600,core_area_um2,9455.89
cfg_tile_1600,die_area_um2,9894.06
cfg_tile_1600,excepted_endpoints,0
cfg_tile_1600,exceptions,2
cfg_tile_1600,hold_slack_ns,0.007229
cfg_tile_1600,period_ns,0.625
cfg_tile_1600,power_mw,25.1853
cfg_tile_1600,setup_slack_ns,0.016543
cfg_tile_1600,synth_cells,22375
cfg_tile_1600,timed_endpoints,49204
cfg_tile_1600,wire_length_um,182781
cfg_tile_rows,bench_commit_cycles,6
cfg_tile_rows,bench_peak_complement_fraction,1
cfg_tile_rows,bench_peak_end_ns,4387
cfg_tile_rows,bench_peak_start_ns,765
cfg_tile_rows,bench_peak_writes_per_port_cycle,0.9938
cfg_tile_rows,bench_reload_cycles,194
cfg_tile_rows,cell_area_um2,6110.1
cfg_tile_rows,core_area_um2,9434.31
cfg_tile_rows,die_area_um2,9894.06
cfg_tile_rows,excepted_endpoints,0
cfg_tile_rows,exceptions,2
cfg_tile_rows,hold_slack_ns,0.008128
cfg_tile_rows,period_ns,0.666665
cfg_tile_rows,power_mw,23.5317
cfg_tile_rows,setup_slack_ns,0.057274
cfg_tile_rows,synth_cells,22375
cfg_tile_rows,timed_endpoints,49204
cfg_tile_rows,wire_length_um,181186
cfg_top,bench_commit_cycles,6
cfg_top,bench_peak_complement_fraction,1
cfg_top,bench_peak_end_ns,4387
cfg_top,bench_peak_start_ns,765
cfg_top,bench_peak_writes_per_port_cycle,0.9938
cfg_top,bench_reload_cycles,194
cfg_top,cell_area_um2,5549.69
cfg_top,core_area_um2,111201
cfg_top,die_area_um2,112212
cfg_top,excepted_endpoints,10
cfg_top,exceptions,11
cfg_top,hold_slack_ns,0.006056
cfg_top,max_delays_ns,1.8
cfg_top,period_ns,0.666665
cfg_top,power_mw,220.731
cfg_top,setup_slack_ns,0.048334
cfg_top,synth_cells,19105
cfg_top,timed_endpoints,33484
cfg_top,wire_length_um,458507
cfg_top_1600,bench_commit_cycles,6
cfg_top_1600,bench_peak_complement_fraction,1
cfg_top_1600,bench_peak_end_ns,4110
cfg_top_1600,bench_peak_start_ns,716
cfg_top_1600,bench_peak_writes_per_port_cycle,0.9938
cfg_top_1600,bench_reload_cycles,194
cfg_top_1600,cell_area_um2,5549.69
cfg_top_1600,core_area_um2,111201
cfg_top_1600,die_area_um2,112212
cfg_top_1600,excepted_endpoints,10
cfg_top_1600,exceptions,11
cfg_top_1600,hold_slack_ns,0.006056
cfg_top_1600,max_delays_ns,1.8
cfg_top_1600,period_ns,0.625
cfg_top_1600,power_mw,235.571
cfg_top_1600,setup_slack_ns,0.006669
cfg_top_1600,synth_cells,19105
cfg_top_1600,timed_endpoints,33484
cfg_top_1600,wire_length_um,458507
cfg_top_eco,bench_commit_cycles,6
cfg_top_eco,bench_peak_complement_fraction,1
cfg_top_eco,bench_peak_end_ns,4387
cfg_top_eco,bench_peak_start_ns,765
cfg_top_eco,bench_peak_writes_per_port_cycle,0.9938
cfg_top_eco,bench_reload_cycles,194
cfg_top_eco,cell_area_um2,5254.25
cfg_top_eco,core_area_um2,111201
cfg_top_eco,die_area_um2,112212
cfg_top_eco,excepted_endpoints,10
cfg_top_eco,exceptions,11
cfg_top_eco,hold_slack_ns,0.002396
cfg_top_eco,max_delays_ns,1.8
cfg_top_eco,period_ns,0.666665
cfg_top_eco,power_mw,217.951
cfg_top_eco,setup_slack_ns,0.006279
cfg_top_eco,synth_cells,18971
cfg_top_eco,timed_endpoints,33484
cfg_top_eco,wire_length_um,452024
cfg_top_rows,bench_commit_cycles,6
cfg_top_rows,bench_peak_complement_fraction,1
cfg_top_rows,bench_peak_end_ns,4387
cfg_top_rows,bench_peak_start_ns,765
cfg_top_rows,bench_peak_writes_per_port_cycle,0.9938
cfg_top_rows,bench_reload_cycles,194
cfg_top_rows,cell_area_um2,5409.09
cfg_top_rows,core_area_um2,125412
cfg_top_rows,die_area_um2,126274
cfg_top_rows,excepted_endpoints,10
cfg_top_rows,exceptions,11
cfg_top_rows,hold_slack_ns,0.005126
cfg_top_rows,max_delays_ns,1.8
cfg_top_rows,period_ns,0.666665
cfg_top_rows,power_mw,219.805
cfg_top_rows,setup_slack_ns,0.013367
cfg_top_rows,synth_cells,19105
cfg_top_rows,timed_endpoints,33556
cfg_top_rows,wire_length_um,458534
