name,figure,value
ovd,bench_array_width,4
ovd,bench_cycles,144980
ovd,bench_cycles_per_voxel,54.35
ovd,bench_voxel_channel_cycles,217.39
ovd,bench_workload_end_ns,135934
ovd,bench_workload_start_ns,5431.49
ovd,cell_area_um2,5889.82
ovd,core_area_um2,23635.6
ovd,die_area_um2,24456.7
ovd,excepted_endpoints,0
ovd,exceptions,4
ovd,hold_slack_ns,0.008205
ovd,logic_energy_pj,8.47692
ovd,period_ns,0.938
ovd,power_mw,56.2846
ovd,setup_slack_ns,0.041413
ovd,synth_cells,34487
ovd,timed_endpoints,37140
ovd,voxel_channel_cycles,217.4
ovd,wire_length_um,339042
ovd_1200,bench_array_width,4
ovd_1200,bench_cycles,144980
ovd_1200,bench_cycles_per_voxel,54.35
ovd_1200,bench_voxel_channel_cycles,217.39
ovd_1200,bench_workload_end_ns,120718
ovd_1200,bench_workload_start_ns,4823.49
ovd_1200,cell_area_um2,5889.82
ovd_1200,core_area_um2,23635.6
ovd_1200,die_area_um2,24456.7
ovd_1200,excepted_endpoints,0
ovd_1200,exceptions,4
ovd_1200,hold_slack_ns,0.008205
ovd_1200,logic_energy_pj,8.42101
ovd_1200,period_ns,0.833
ovd_1200,power_mw,63.1998
ovd_1200,setup_slack_ns,0.021537
ovd_1200,synth_cells,34487
ovd_1200,timed_endpoints,37140
ovd_1200,voxel_channel_cycles,217.4
ovd_1200,wire_length_um,339042
ovd_compact,bench_array_width,4
ovd_compact,bench_cycles,144980
ovd_compact,bench_cycles_per_voxel,54.35
ovd_compact,bench_voxel_channel_cycles,217.39
ovd_compact,bench_workload_end_ns,135934
ovd_compact,bench_workload_start_ns,5431.49
ovd_compact,cell_area_um2,5921
ovd_compact,core_area_um2,18261.5
ovd_compact,die_area_um2,18988.2
ovd_compact,excepted_endpoints,0
ovd_compact,exceptions,4
ovd_compact,hold_slack_ns,0.012608
ovd_compact,logic_energy_pj,8.47263
ovd_compact,period_ns,0.938
ovd_compact,power_mw,56.3201
ovd_compact,setup_slack_ns,0.028061
ovd_compact,synth_cells,34487
ovd_compact,timed_endpoints,37140
ovd_compact,voxel_channel_cycles,217.4
ovd_compact,wire_length_um,345286
ovd_compact_1200,bench_array_width,4
ovd_compact_1200,bench_cycles,144980
ovd_compact_1200,bench_cycles_per_voxel,54.35
ovd_compact_1200,bench_voxel_channel_cycles,217.39
ovd_compact_1200,bench_workload_end_ns,120718
ovd_compact_1200,bench_workload_start_ns,4823.49
ovd_compact_1200,cell_area_um2,5921
ovd_compact_1200,core_area_um2,18261.5
ovd_compact_1200,die_area_um2,18988.2
ovd_compact_1200,excepted_endpoints,0
ovd_compact_1200,exceptions,4
ovd_compact_1200,hold_slack_ns,0.012608
ovd_compact_1200,logic_energy_pj,8.41667
ovd_compact_1200,period_ns,0.833
ovd_compact_1200,power_mw,63.2396
ovd_compact_1200,setup_slack_ns,0.000657
ovd_compact_1200,synth_cells,34487
ovd_compact_1200,timed_endpoints,37140
ovd_compact_1200,voxel_channel_cycles,217.4
ovd_compact_1200,wire_length_um,345286
ovd_lp,bench_array_width,4
ovd_lp,bench_cycles,144980
ovd_lp,bench_cycles_per_voxel,54.35
ovd_lp,bench_voxel_channel_cycles,217.39
ovd_lp,bench_workload_end_ns,135934
ovd_lp,bench_workload_start_ns,5431.49
ovd_lp,block_energy_pj,41.2915
ovd_lp,cell_area_um2,5921.27
ovd_lp,core_area_um2,18261.5
ovd_lp,die_area_um2,18988.2
ovd_lp,excepted_endpoints,0
ovd_lp,exceptions,4
ovd_lp,hold_slack_ns,0.013106
ovd_lp,logic_energy_pj,8.16396
ovd_lp,period_ns,0.938
ovd_lp,power_mw,44.0208
ovd_lp,setup_slack_ns,0.03593
ovd_lp,synth_cells,34863
ovd_lp,timed_endpoints,37588
ovd_lp,voxel_channel_cycles,217.4
ovd_lp,wire_length_um,331549
ovd_lp_1200,bench_array_width,4
ovd_lp_1200,bench_cycles,144980
ovd_lp_1200,bench_cycles_per_voxel,54.35
ovd_lp_1200,bench_voxel_channel_cycles,217.39
ovd_lp_1200,bench_workload_end_ns,120718
ovd_lp_1200,bench_workload_start_ns,4823.49
ovd_lp_1200,block_energy_pj,41.2164
ovd_lp_1200,cell_area_um2,5921.27
ovd_lp_1200,core_area_um2,18261.5
ovd_lp_1200,die_area_um2,18988.2
ovd_lp_1200,excepted_endpoints,0
ovd_lp_1200,exceptions,4
ovd_lp_1200,hold_slack_ns,0.013106
ovd_lp_1200,logic_energy_pj,8.11556
ovd_lp_1200,period_ns,0.833
ovd_lp_1200,power_mw,49.4795
ovd_lp_1200,setup_slack_ns,0.012523
ovd_lp_1200,synth_cells,34863
ovd_lp_1200,timed_endpoints,37588
ovd_lp_1200,voxel_channel_cycles,217.4
ovd_lp_1200,wire_length_um,331549
