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
irrawaddy_fec,bench_drain_gap_cycles,0
irrawaddy_fec,bench_passthrough_cycles,10
irrawaddy_fec,bench_repair_start_cycles,1
irrawaddy_fec,bench_tx_gbps,512
irrawaddy_fec,cell_area_um2,1951.15
irrawaddy_fec,core_area_um2,72367.8
irrawaddy_fec,die_area_um2,119114
irrawaddy_fec,excepted_endpoints,0
irrawaddy_fec,exceptions,2
irrawaddy_fec,hold_slack_ns,0.014785
irrawaddy_fec,period_ns,1
irrawaddy_fec,power_mw,334.275
irrawaddy_fec,setup_slack_ns,0.071858
irrawaddy_fec,synth_cells,7734
irrawaddy_fec,timed_endpoints,17868
irrawaddy_fec,wire_length_um,159431
