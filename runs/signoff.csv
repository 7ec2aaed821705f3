name,figure,value
doha_vpe,bench_corr_cycles,261
doha_vpe,bench_full_end_ns,2219.38
doha_vpe,bench_full_start_ns,588.125
doha_vpe,bench_idle_end_ns,2591.88
doha_vpe,bench_idle_start_ns,91.875
doha_vpe,bench_load_acc_cycles,6
doha_vpe,bench_shuffle_add_cycles,1
doha_vpe,bench_workload_end_ns,3188.12
doha_vpe,cell_area_um2,6870.52
doha_vpe,core_area_um2,43737.2
doha_vpe,die_area_um2,45581
doha_vpe,excepted_endpoints,512
doha_vpe,exceptions,3
doha_vpe,hold_slack_ns,0.011655
doha_vpe,max_delays_ns,0.75
doha_vpe,period_ns,1.25
doha_vpe,power_mw,113.078
doha_vpe,setup_slack_ns,0.05645
doha_vpe,synth_cells,40962
doha_vpe,timed_endpoints,28774
doha_vpe,wire_length_um,569095
doha_vpe_1ghz,bench_corr_cycles,261
doha_vpe_1ghz,bench_full_end_ns,1775.5
doha_vpe_1ghz,bench_full_start_ns,470.5
doha_vpe_1ghz,bench_idle_end_ns,2073.5
doha_vpe_1ghz,bench_idle_start_ns,73.5
doha_vpe_1ghz,bench_load_acc_cycles,6
doha_vpe_1ghz,bench_shuffle_add_cycles,1
doha_vpe_1ghz,bench_workload_end_ns,2550.5
doha_vpe_1ghz,cell_area_um2,7674.05
doha_vpe_1ghz,core_area_um2,43737.2
doha_vpe_1ghz,die_area_um2,45581
doha_vpe_1ghz,excepted_endpoints,0
doha_vpe_1ghz,exceptions,2
doha_vpe_1ghz,hold_slack_ns,0.014848
doha_vpe_1ghz,period_ns,1
doha_vpe_1ghz,power_mw,141.63
doha_vpe_1ghz,setup_slack_ns,0.041215
doha_vpe_1ghz,synth_cells,48512
doha_vpe_1ghz,timed_endpoints,28842
doha_vpe_1ghz,wire_length_um,586106
doha_vpe_1ghz_meco,bench_corr_cycles,261
doha_vpe_1ghz_meco,bench_full_end_ns,1775.5
doha_vpe_1ghz_meco,bench_full_start_ns,470.5
doha_vpe_1ghz_meco,bench_idle_end_ns,2073.5
doha_vpe_1ghz_meco,bench_idle_start_ns,73.5
doha_vpe_1ghz_meco,bench_load_acc_cycles,6
doha_vpe_1ghz_meco,bench_shuffle_add_cycles,1
doha_vpe_1ghz_meco,bench_workload_end_ns,2550.5
doha_vpe_1ghz_meco,cell_area_um2,7674.05
doha_vpe_1ghz_meco,core_area_um2,43737.2
doha_vpe_1ghz_meco,die_area_um2,45581
doha_vpe_1ghz_meco,excepted_endpoints,0
doha_vpe_1ghz_meco,exceptions,2
doha_vpe_1ghz_meco,hold_slack_ns,0.015595
doha_vpe_1ghz_meco,period_ns,1
doha_vpe_1ghz_meco,power_mw,141.67
doha_vpe_1ghz_meco,setup_slack_ns,0.024172
doha_vpe_1ghz_meco,synth_cells,48135
doha_vpe_1ghz_meco,timed_endpoints,28910
doha_vpe_1ghz_meco,wire_length_um,589831
doha_vpe_8lane,bench_corr_cycles,522
doha_vpe_8lane,bench_full_end_ns,4165.62
doha_vpe_8lane,bench_full_start_ns,576.875
doha_vpe_8lane,bench_idle_end_ns,2591.88
doha_vpe_8lane,bench_idle_start_ns,91.875
doha_vpe_8lane,bench_load_acc_cycles,6
doha_vpe_8lane,bench_shuffle_add_cycles,1
doha_vpe_8lane,bench_workload_end_ns,6095.62
doha_vpe_8lane,cell_area_um2,4493.19
doha_vpe_8lane,core_area_um2,26789.9
doha_vpe_8lane,die_area_um2,28236.2
doha_vpe_8lane,excepted_endpoints,0
doha_vpe_8lane,exceptions,2
doha_vpe_8lane,hold_slack_ns,0.015448
doha_vpe_8lane,period_ns,1.25
doha_vpe_8lane,power_mw,72.731
doha_vpe_8lane,setup_slack_ns,0.03458
doha_vpe_8lane,synth_cells,27720
doha_vpe_8lane,timed_endpoints,19138
doha_vpe_8lane,wire_length_um,322470
doha_vpe_compact,bench_corr_cycles,261
doha_vpe_compact,bench_full_end_ns,2219.38
doha_vpe_compact,bench_full_start_ns,588.125
doha_vpe_compact,bench_idle_end_ns,2591.88
doha_vpe_compact,bench_idle_start_ns,91.875
doha_vpe_compact,bench_load_acc_cycles,6
doha_vpe_compact,bench_shuffle_add_cycles,1
doha_vpe_compact,bench_workload_end_ns,3188.12
doha_vpe_compact,cell_area_um2,6945.43
doha_vpe_compact,core_area_um2,34782
doha_vpe_compact,die_area_um2,36428.1
doha_vpe_compact,excepted_endpoints,0
doha_vpe_compact,exceptions,2
doha_vpe_compact,hold_slack_ns,0.015928
doha_vpe_compact,period_ns,1.25
doha_vpe_compact,power_mw,112.244
doha_vpe_compact,setup_slack_ns,0.04238
doha_vpe_compact,synth_cells,42565
doha_vpe_compact,timed_endpoints,28270
doha_vpe_compact,wire_length_um,534386
doha_vpe_eco,bench_corr_cycles,261
doha_vpe_eco,bench_full_end_ns,2219.38
doha_vpe_eco,bench_full_start_ns,588.125
doha_vpe_eco,bench_idle_end_ns,2591.88
doha_vpe_eco,bench_idle_start_ns,91.875
doha_vpe_eco,bench_load_acc_cycles,6
doha_vpe_eco,bench_shuffle_add_cycles,1
doha_vpe_eco,bench_workload_end_ns,3188.12
doha_vpe_eco,cell_area_um2,7191.37
doha_vpe_eco,core_area_um2,43737.2
doha_vpe_eco,die_area_um2,45581
doha_vpe_eco,excepted_endpoints,0
doha_vpe_eco,exceptions,2
doha_vpe_eco,hold_slack_ns,0.015621
doha_vpe_eco,period_ns,1.25
doha_vpe_eco,power_mw,113.472
doha_vpe_eco,setup_slack_ns,0.04496
doha_vpe_eco,synth_cells,43436
doha_vpe_eco,timed_endpoints,28842
doha_vpe_eco,wire_length_um,599209
doha_vpe_quad,bench_corr_cycles,264
doha_vpe_quad,bench_full_end_ns,8555.62
doha_vpe_quad,bench_full_start_ns,6905.62
doha_vpe_quad,bench_workload_end_ns,9036.88
doha_vpe_quad,cell_area_um2,79.5485
doha_vpe_quad,core_area_um2,8113.48
doha_vpe_quad,die_area_um2,167091
doha_vpe_quad,excepted_endpoints,0
doha_vpe_quad,exceptions,2
doha_vpe_quad,hold_slack_ns,0.003968
doha_vpe_quad,period_ns,1.25
doha_vpe_quad,setup_slack_ns,0.106566
doha_vpe_quad,synth_cells,164
doha_vpe_quad,timed_endpoints,1806
doha_vpe_quad,wire_length_um,38238.7
