name,figure,value
ovd,bench_array_width,4
ovd,bench_cycles,144980
ovd,bench_cycles_per_voxel,54.35
ovd,bench_voxel_channel_cycles,217.39
ovd,bench_workload_end_ns,135934
ovd,bench_workload_start_ns,5431.49
ovd,cell_area_um2,6003.74
ovd,core_area_um2,23635.6
ovd,die_area_um2,24456.7
ovd,excepted_endpoints,0
ovd,exceptions,4
ovd,hold_slack_ns,0.007018
ovd,logic_power_mw,10.2057
ovd,period_ns,0.938
ovd,power_mw,57.4378
ovd,setup_slack_ns,0.032345
ovd,synth_cells,34055
ovd,timed_endpoints,37916
ovd,voxel_channel_cycles,217.4
ovd,wire_length_um,332684
ovd_1_1,bench_array_width,4
ovd_1_1,bench_cycles,144980
ovd_1_1,bench_cycles_per_voxel,54.35
ovd_1_1,bench_voxel_channel_cycles,217.39
ovd_1_1,bench_workload_end_ns,135934
ovd_1_1,bench_workload_start_ns,5431.49
ovd_1_1,cell_area_um2,6623.17
ovd_1_1,core_area_um2,23635.6
ovd_1_1,die_area_um2,24456.7
ovd_1_1,excepted_endpoints,0
ovd_1_1,exceptions,4
ovd_1_1,hold_slack_ns,0.012244
ovd_1_1,period_ns,0.938
ovd_1_1,power_mw,59.563
ovd_1_1,setup_slack_ns,0.022943
ovd_1_1,synth_cells,36360
ovd_1_1,timed_endpoints,36770
ovd_1_1,voxel_channel_cycles,217.4
ovd_1_1,wire_length_um,371072
ovd_1_2,bench_array_width,4
ovd_1_2,bench_cycles,144980
ovd_1_2,bench_cycles_per_voxel,54.35
ovd_1_2,bench_voxel_channel_cycles,217.39
ovd_1_2,bench_workload_end_ns,135934
ovd_1_2,bench_workload_start_ns,5431.49
ovd_1_2,cell_area_um2,6623.17
ovd_1_2,core_area_um2,23635.6
ovd_1_2,die_area_um2,24456.7
ovd_1_2,excepted_endpoints,0
ovd_1_2,exceptions,4
ovd_1_2,hold_slack_ns,0.011858
ovd_1_2,period_ns,0.938
ovd_1_2,power_mw,59.563
ovd_1_2,setup_slack_ns,0.023052
ovd_1_2,synth_cells,36360
ovd_1_2,timed_endpoints,36770
ovd_1_2,voxel_channel_cycles,217.4
ovd_1_2,wire_length_um,371252
