name,figure,value
fec_slice,cell_area_um2,1997.29
fec_slice,core_area_um2,7353.61
fec_slice,die_area_um2,7353.61
fec_slice,excepted_endpoints,0
fec_slice,exceptions,1
fec_slice,hold_slack_ns,0.010358
fec_slice,period_ns,1
fec_slice,power_mw,45.414
fec_slice,setup_slack_ns,0.09361
fec_slice,synth_cells,12467
fec_slice,timed_endpoints,8057
fec_slice,wire_length_um,135987
fec_slice_2_0,cell_area_um2,2043.37
fec_slice_2_0,core_area_um2,7353.61
fec_slice_2_0,die_area_um2,7353.61
fec_slice_2_0,excepted_endpoints,0
fec_slice_2_0,exceptions,1
fec_slice_2_0,hold_slack_ns,0.011563
fec_slice_2_0,period_ns,1
fec_slice_2_0,power_mw,45.5826
fec_slice_2_0,setup_slack_ns,0.071127
fec_slice_2_0,synth_cells,12467
fec_slice_2_0,timed_endpoints,8165
fec_slice_2_0,wire_length_um,140500
fec_slice_3_0,cell_area_um2,2046.42
fec_slice_3_0,core_area_um2,7353.61
fec_slice_3_0,die_area_um2,7353.61
fec_slice_3_0,excepted_endpoints,0
fec_slice_3_0,exceptions,1
fec_slice_3_0,hold_slack_ns,0.009316
fec_slice_3_0,period_ns,0.909
fec_slice_3_0,power_mw,49.9567
fec_slice_3_0,setup_slack_ns,0.055761
fec_slice_3_0,synth_cells,12522
fec_slice_3_0,timed_endpoints,8165
fec_slice_3_0,wire_length_um,133989
fec_slice_4_0,cell_area_um2,1691.09
fec_slice_4_0,core_area_um2,5973.51
fec_slice_4_0,die_area_um2,5973.51
fec_slice_4_0,excepted_endpoints,0
fec_slice_4_0,exceptions,1
fec_slice_4_0,hold_slack_ns,0.01211
fec_slice_4_0,period_ns,1
fec_slice_4_0,power_mw,44.2336
fec_slice_4_0,setup_slack_ns,0.083358
fec_slice_4_0,synth_cells,10075
fec_slice_4_0,timed_endpoints,7059
fec_slice_4_0,wire_length_um,117700
fec_slice_4_1,cell_area_um2,1698.1
fec_slice_4_1,core_area_um2,5973.51
fec_slice_4_1,die_area_um2,5973.51
fec_slice_4_1,excepted_endpoints,0
fec_slice_4_1,exceptions,1
fec_slice_4_1,hold_slack_ns,0.008552
fec_slice_4_1,period_ns,1
fec_slice_4_1,power_mw,43.1161
fec_slice_4_1,setup_slack_ns,0.060615
fec_slice_4_1,synth_cells,10270
fec_slice_4_1,timed_endpoints,7062
fec_slice_4_1,wire_length_um,107591
fec_slice_5_0,cell_area_um2,1680.26
fec_slice_5_0,core_area_um2,5973.51
fec_slice_5_0,die_area_um2,5973.51
fec_slice_5_0,excepted_endpoints,0
fec_slice_5_0,exceptions,1
fec_slice_5_0,hold_slack_ns,0.010342
fec_slice_5_0,period_ns,1
fec_slice_5_0,power_mw,43.0136
fec_slice_5_0,setup_slack_ns,0.073
fec_slice_5_0,synth_cells,10270
fec_slice_5_0,timed_endpoints,7062
fec_slice_5_0,wire_length_um,110720
irrawaddy_fec,bench_drain_gap_cycles,0
irrawaddy_fec,bench_passthrough_cycles,10
irrawaddy_fec,bench_repair_start_cycles,1
irrawaddy_fec,bench_tx_gbps,512
irrawaddy_fec,cell_area_um2,2102.35
irrawaddy_fec,core_area_um2,74749.6
irrawaddy_fec,die_area_um2,77165.2
irrawaddy_fec,excepted_endpoints,0
irrawaddy_fec,exceptions,1
irrawaddy_fec,hold_slack_ns,0.008234
irrawaddy_fec,period_ns,1
irrawaddy_fec,power_mw,372.15
irrawaddy_fec,setup_slack_ns,0.071912
irrawaddy_fec,synth_cells,7791
irrawaddy_fec,timed_endpoints,20611
irrawaddy_fec,wire_length_um,187143
irrawaddy_fec_2_0,bench_drain_gap_cycles,0
irrawaddy_fec_2_0,bench_passthrough_cycles,10
irrawaddy_fec_2_0,bench_repair_start_cycles,1
irrawaddy_fec_2_0,bench_tx_gbps,512
irrawaddy_fec_2_0,cell_area_um2,2061.17
irrawaddy_fec_2_0,core_area_um2,74749.6
irrawaddy_fec_2_0,die_area_um2,77165.2
irrawaddy_fec_2_0,excepted_endpoints,0
irrawaddy_fec_2_0,exceptions,1
irrawaddy_fec_2_0,hold_slack_ns,0.002776
irrawaddy_fec_2_0,period_ns,1
irrawaddy_fec_2_0,power_mw,373.302
irrawaddy_fec_2_0,setup_slack_ns,0.073876
irrawaddy_fec_2_0,synth_cells,7822
irrawaddy_fec_2_0,timed_endpoints,20940
irrawaddy_fec_2_0,wire_length_um,176125
irrawaddy_fec_2_1,bench_drain_gap_cycles,0
irrawaddy_fec_2_1,bench_passthrough_cycles,10
irrawaddy_fec_2_1,bench_repair_start_cycles,1
irrawaddy_fec_2_1,bench_tx_gbps,512
irrawaddy_fec_2_1,cell_area_um2,2061.17
irrawaddy_fec_2_1,core_area_um2,74749.6
irrawaddy_fec_2_1,die_area_um2,77165.2
irrawaddy_fec_2_1,excepted_endpoints,0
irrawaddy_fec_2_1,exceptions,1
irrawaddy_fec_2_1,hold_slack_ns,0.002776
irrawaddy_fec_2_1,period_ns,1
irrawaddy_fec_2_1,power_mw,373.302
irrawaddy_fec_2_1,setup_slack_ns,0.058653
irrawaddy_fec_2_1,synth_cells,7947
irrawaddy_fec_2_1,timed_endpoints,20942
irrawaddy_fec_2_1,wire_length_um,176219
irrawaddy_fec_3_0,bench_drain_gap_cycles,0
irrawaddy_fec_3_0,bench_passthrough_cycles,10
irrawaddy_fec_3_0,bench_repair_start_cycles,1
irrawaddy_fec_3_0,bench_tx_gbps,512
irrawaddy_fec_3_0,cell_area_um2,2055.49
irrawaddy_fec_3_0,core_area_um2,74749.6
irrawaddy_fec_3_0,die_area_um2,77165.2
irrawaddy_fec_3_0,excepted_endpoints,0
irrawaddy_fec_3_0,exceptions,1
irrawaddy_fec_3_0,grade_tx_gbps,563.256
irrawaddy_fec_3_0,hold_slack_ns,0.009925
irrawaddy_fec_3_0,period_ns,0.909
irrawaddy_fec_3_0,power_mw,409.215
irrawaddy_fec_3_0,setup_slack_ns,0.046491
irrawaddy_fec_3_0,synth_cells,7857
irrawaddy_fec_3_0,timed_endpoints,20972
irrawaddy_fec_3_0,wire_length_um,171415
irrawaddy_fec_4_0,bench_drain_gap_cycles,0
irrawaddy_fec_4_0,bench_passthrough_cycles,10
irrawaddy_fec_4_0,bench_repair_start_cycles,1
irrawaddy_fec_4_0,bench_tx_gbps,512
irrawaddy_fec_4_0,cell_area_um2,2025.03
irrawaddy_fec_4_0,core_area_um2,62509.7
irrawaddy_fec_4_0,die_area_um2,64721.2
irrawaddy_fec_4_0,excepted_endpoints,0
irrawaddy_fec_4_0,exceptions,1
irrawaddy_fec_4_0,hold_slack_ns,0.005418
irrawaddy_fec_4_0,period_ns,1
irrawaddy_fec_4_0,power_mw,362.413
irrawaddy_fec_4_0,setup_slack_ns,0.085031
irrawaddy_fec_4_0,source_gbps_at_eight_rows,409.6
irrawaddy_fec_4_0,synth_cells,7605
irrawaddy_fec_4_0,timed_endpoints,20512
irrawaddy_fec_4_0,wire_length_um,164558
irrawaddy_fec_4_1,bench_drain_gap_cycles,0
irrawaddy_fec_4_1,bench_passthrough_cycles,10
irrawaddy_fec_4_1,bench_repair_start_cycles,1
irrawaddy_fec_4_1,bench_tx_gbps,512
irrawaddy_fec_4_1,cell_area_um2,2007.96
irrawaddy_fec_4_1,core_area_um2,62509.7
irrawaddy_fec_4_1,die_area_um2,64721.2
irrawaddy_fec_4_1,excepted_endpoints,0
irrawaddy_fec_4_1,exceptions,1
irrawaddy_fec_4_1,hold_slack_ns,0.008009
irrawaddy_fec_4_1,period_ns,1
irrawaddy_fec_4_1,power_mw,352.793
irrawaddy_fec_4_1,setup_slack_ns,0.047615
irrawaddy_fec_4_1,source_gbps_at_eight_rows,409.6
irrawaddy_fec_4_1,synth_cells,7640
irrawaddy_fec_4_1,timed_endpoints,20491
irrawaddy_fec_4_1,wire_length_um,160114
irrawaddy_fec_4_2,bench_drain_gap_cycles,0
irrawaddy_fec_4_2,bench_passthrough_cycles,10
irrawaddy_fec_4_2,bench_repair_start_cycles,1
irrawaddy_fec_4_2,bench_tx_gbps,512
irrawaddy_fec_4_2,cell_area_um2,2007.96
irrawaddy_fec_4_2,core_area_um2,62509.7
irrawaddy_fec_4_2,die_area_um2,64721.2
irrawaddy_fec_4_2,excepted_endpoints,0
irrawaddy_fec_4_2,exceptions,1
irrawaddy_fec_4_2,hold_slack_ns,0.008009
irrawaddy_fec_4_2,period_ns,1
irrawaddy_fec_4_2,power_mw,352.809
irrawaddy_fec_4_2,setup_slack_ns,0.038985
irrawaddy_fec_4_2,source_gbps_at_eight_rows,409.6
irrawaddy_fec_4_2,synth_cells,7659
irrawaddy_fec_4_2,timed_endpoints,20491
irrawaddy_fec_4_2,wire_length_um,160822
irrawaddy_fec_5_0,bench_drain_gap_cycles,0
irrawaddy_fec_5_0,bench_passthrough_cycles,10
irrawaddy_fec_5_0,bench_repair_start_cycles,1
irrawaddy_fec_5_0,bench_tx_gbps,512
irrawaddy_fec_5_0,cell_area_um2,2021.68
irrawaddy_fec_5_0,core_area_um2,62509.7
irrawaddy_fec_5_0,die_area_um2,64721.2
irrawaddy_fec_5_0,excepted_endpoints,0
irrawaddy_fec_5_0,exceptions,1
irrawaddy_fec_5_0,hold_slack_ns,0.003881
irrawaddy_fec_5_0,period_ns,1
irrawaddy_fec_5_0,power_mw,352.018
irrawaddy_fec_5_0,setup_slack_ns,0.056436
irrawaddy_fec_5_0,source_gbps_at_eight_rows,409.6
irrawaddy_fec_5_0,synth_cells,7619
irrawaddy_fec_5_0,timed_endpoints,20575
irrawaddy_fec_5_0,wire_length_um,163220
irrawaddy_fec_eco,bench_drain_gap_cycles,0
irrawaddy_fec_eco,bench_passthrough_cycles,10
irrawaddy_fec_eco,bench_repair_start_cycles,1
irrawaddy_fec_eco,bench_tx_gbps,512
irrawaddy_fec_eco,cell_area_um2,2116.68
irrawaddy_fec_eco,core_area_um2,74749.6
irrawaddy_fec_eco,die_area_um2,77165.2
irrawaddy_fec_eco,excepted_endpoints,0
irrawaddy_fec_eco,exceptions,1
irrawaddy_fec_eco,hold_slack_ns,0.007389
irrawaddy_fec_eco,period_ns,1
irrawaddy_fec_eco,power_mw,372.198
irrawaddy_fec_eco,setup_slack_ns,0.071912
irrawaddy_fec_eco,synth_cells,7739
irrawaddy_fec_eco,timed_endpoints,20736
irrawaddy_fec_eco,wire_length_um,187740
