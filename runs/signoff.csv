name,figure,value
doha_vpe,bench_corr_cycles,261
doha_vpe,bench_full_end_ns,2218.12
doha_vpe,bench_full_start_ns,586.875
doha_vpe,bench_idle_end_ns,2591.88
doha_vpe,bench_idle_start_ns,91.875
doha_vpe,bench_load_acc_cycles,6
doha_vpe,bench_shuffle_add_cycles,1
doha_vpe,bench_workload_end_ns,3186.88
doha_vpe,cell_area_um2,6813.48
doha_vpe,core_area_um2,43737.2
doha_vpe,die_area_um2,45581
doha_vpe,excepted_endpoints,512
doha_vpe,exceptions,3
doha_vpe,hold_slack_ns,0.011935
doha_vpe,max_delays_ns,0.75
doha_vpe,period_ns,1.25
doha_vpe,power_mw,112.829
doha_vpe,setup_slack_ns,0.061565
doha_vpe,synth_cells,40854
doha_vpe,timed_endpoints,28774
doha_vpe,wire_length_um,549862
doha_vpe_1ghz,bench_corr_cycles,261
doha_vpe_1ghz,bench_full_end_ns,1774.5
doha_vpe_1ghz,bench_full_start_ns,469.5
doha_vpe_1ghz,bench_idle_end_ns,2073.5
doha_vpe_1ghz,bench_idle_start_ns,73.5
doha_vpe_1ghz,bench_load_acc_cycles,6
doha_vpe_1ghz,bench_shuffle_add_cycles,1
doha_vpe_1ghz,bench_workload_end_ns,2549.5
doha_vpe_1ghz,cell_area_um2,7690.15
doha_vpe_1ghz,core_area_um2,43737.2
doha_vpe_1ghz,die_area_um2,45581
doha_vpe_1ghz,excepted_endpoints,0
doha_vpe_1ghz,exceptions,2
doha_vpe_1ghz,hold_slack_ns,0.01385
doha_vpe_1ghz,period_ns,1
doha_vpe_1ghz,power_mw,141.669
doha_vpe_1ghz,setup_slack_ns,0.04256
doha_vpe_1ghz,synth_cells,47591
doha_vpe_1ghz,timed_endpoints,28842
doha_vpe_1ghz,wire_length_um,583236
doha_vpe_1ghz_meco,bench_corr_cycles,261
doha_vpe_1ghz_meco,bench_full_end_ns,1774.5
doha_vpe_1ghz_meco,bench_full_start_ns,469.5
doha_vpe_1ghz_meco,bench_idle_end_ns,2073.5
doha_vpe_1ghz_meco,bench_idle_start_ns,73.5
doha_vpe_1ghz_meco,bench_load_acc_cycles,6
doha_vpe_1ghz_meco,bench_shuffle_add_cycles,1
doha_vpe_1ghz_meco,bench_workload_end_ns,2549.5
doha_vpe_1ghz_meco,cell_area_um2,7690.15
doha_vpe_1ghz_meco,core_area_um2,43737.2
doha_vpe_1ghz_meco,die_area_um2,45581
doha_vpe_1ghz_meco,excepted_endpoints,0
doha_vpe_1ghz_meco,exceptions,2
doha_vpe_1ghz_meco,hold_slack_ns,0.013792
doha_vpe_1ghz_meco,period_ns,1
doha_vpe_1ghz_meco,power_mw,141.716
doha_vpe_1ghz_meco,setup_slack_ns,0.038378
doha_vpe_1ghz_meco,synth_cells,47932
doha_vpe_1ghz_meco,timed_endpoints,28910
doha_vpe_1ghz_meco,wire_length_um,587447
doha_vpe_8lane,bench_corr_cycles,522
doha_vpe_8lane,bench_full_end_ns,4164.38
doha_vpe_8lane,bench_full_start_ns,575.625
doha_vpe_8lane,bench_idle_end_ns,2591.88
doha_vpe_8lane,bench_idle_start_ns,91.875
doha_vpe_8lane,bench_load_acc_cycles,6
doha_vpe_8lane,bench_shuffle_add_cycles,1
doha_vpe_8lane,bench_workload_end_ns,6094.38
doha_vpe_8lane,cell_area_um2,4492.33
doha_vpe_8lane,core_area_um2,26789.9
doha_vpe_8lane,die_area_um2,28236.2
doha_vpe_8lane,excepted_endpoints,0
doha_vpe_8lane,exceptions,2
doha_vpe_8lane,hold_slack_ns,0.013812
doha_vpe_8lane,period_ns,1.25
doha_vpe_8lane,power_mw,72.8007
doha_vpe_8lane,setup_slack_ns,0.062502
doha_vpe_8lane,synth_cells,27828
doha_vpe_8lane,timed_endpoints,19138
doha_vpe_8lane,wire_length_um,316605
doha_vpe_compact,bench_corr_cycles,261
doha_vpe_compact,bench_full_end_ns,2218.12
doha_vpe_compact,bench_full_start_ns,586.875
doha_vpe_compact,bench_idle_end_ns,2591.88
doha_vpe_compact,bench_idle_start_ns,91.875
doha_vpe_compact,bench_load_acc_cycles,6
doha_vpe_compact,bench_shuffle_add_cycles,1
doha_vpe_compact,bench_workload_end_ns,3186.88
doha_vpe_compact,cell_area_um2,6982.03
doha_vpe_compact,core_area_um2,34782
doha_vpe_compact,die_area_um2,36428.1
doha_vpe_compact,excepted_endpoints,0
doha_vpe_compact,exceptions,2
doha_vpe_compact,hold_slack_ns,0.013737
doha_vpe_compact,period_ns,1.25
doha_vpe_compact,power_mw,112.411
doha_vpe_compact,setup_slack_ns,0.071857
doha_vpe_compact,synth_cells,42595
doha_vpe_compact,timed_endpoints,28270
doha_vpe_compact,wire_length_um,532433
doha_vpe_eco,bench_corr_cycles,261
doha_vpe_eco,bench_full_end_ns,2218.12
doha_vpe_eco,bench_full_start_ns,586.875
doha_vpe_eco,bench_idle_end_ns,2591.88
doha_vpe_eco,bench_idle_start_ns,91.875
doha_vpe_eco,bench_load_acc_cycles,6
doha_vpe_eco,bench_shuffle_add_cycles,1
doha_vpe_eco,bench_workload_end_ns,3186.88
doha_vpe_eco,cell_area_um2,7188.09
doha_vpe_eco,core_area_um2,43737.2
doha_vpe_eco,die_area_um2,45581
doha_vpe_eco,excepted_endpoints,0
doha_vpe_eco,exceptions,2
doha_vpe_eco,hold_slack_ns,0.015845
doha_vpe_eco,period_ns,1.25
doha_vpe_eco,power_mw,113.225
doha_vpe_eco,setup_slack_ns,0.062493
doha_vpe_eco,synth_cells,43603
doha_vpe_eco,timed_endpoints,28842
doha_vpe_eco,wire_length_um,566745
doha_vpe_quad,bench_corr_cycles,264
doha_vpe_quad,bench_full_end_ns,8553.12
doha_vpe_quad,bench_full_start_ns,6903.12
doha_vpe_quad,bench_workload_end_ns,9034.38
doha_vpe_quad,cell_area_um2,84.4765
doha_vpe_quad,core_area_um2,8113.48
doha_vpe_quad,die_area_um2,167091
doha_vpe_quad,excepted_endpoints,0
doha_vpe_quad,exceptions,2
doha_vpe_quad,hold_slack_ns,0.017131
doha_vpe_quad,period_ns,1.25
doha_vpe_quad,setup_slack_ns,0.094662
doha_vpe_quad,synth_cells,164
doha_vpe_quad,timed_endpoints,1806
doha_vpe_quad,wire_length_um,38283.2
