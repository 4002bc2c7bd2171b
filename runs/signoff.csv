name,figure,value
fec_slice,bench_drain_gap_cycles,0
fec_slice,bench_passthrough_cycles,10
fec_slice,bench_repair_start_cycles,1
fec_slice,bench_tx_gbps,512
fec_slice,cell_area_um2,2035.57
fec_slice,core_area_um2,7186.25
fec_slice,die_area_um2,7186.25
fec_slice,excepted_endpoints,0
fec_slice,exceptions,2
fec_slice,hold_slack_ns,0.011725
fec_slice,period_ns,1
fec_slice,power_mw,40.7384
fec_slice,setup_slack_ns,0.080638
fec_slice,synth_cells,12467
fec_slice,timed_endpoints,6888
fec_slice,wire_length_um,138638
