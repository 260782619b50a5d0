name,figure,value
taa_slice,bench_bist_cycles,5202
taa_slice,bench_fill_stall_cycles,17
taa_slice,bench_resolve_rate_pct,89
taa_slice,cell_area_um2,8640.11
taa_slice,core_area_um2,23363.5
taa_slice,die_area_um2,24040.4
taa_slice,excepted_endpoints,0
taa_slice,exceptions,5
taa_slice,hold_slack_ns,0.008048
taa_slice,period_ns,0.888
taa_slice,power_mw,51.8804
taa_slice,setup_slack_ns,0.008596
taa_slice,synth_cells,57020
taa_slice,timed_endpoints,53665
taa_slice,wire_length_um,321691
