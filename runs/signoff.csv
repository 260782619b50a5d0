name,figure,value
taa_reproj,bench_bist_cycles,5203
taa_reproj,bench_fill_stall_cycles,23
taa_reproj,bench_resolve_rate_pct,87
taa_reproj,cell_area_um2,11939.5
taa_reproj,core_area_um2,33628.7
taa_reproj,die_area_um2,34644.9
taa_reproj,excepted_endpoints,0
taa_reproj,exceptions,5
taa_reproj,hold_slack_ns,0.006782
taa_reproj,period_ns,0.888
taa_reproj,power_mw,40.4213
taa_reproj,setup_slack_ns,-0.014549
taa_reproj,synth_cells,62524
taa_reproj,timed_endpoints,98323
taa_reproj,wire_length_um,498068
taa_slice,bench_bist_cycles,5203
taa_slice,bench_fill_stall_cycles,22
taa_slice,bench_resolve_rate_pct,88
taa_slice,cell_area_um2,8587.85
taa_slice,core_area_um2,23363.5
taa_slice,die_area_um2,24040.4
taa_slice,excepted_endpoints,0
taa_slice,exceptions,5
taa_slice,hold_slack_ns,0.010216
taa_slice,period_ns,0.888
taa_slice,power_mw,51.6151
taa_slice,setup_slack_ns,0.005807
taa_slice,synth_cells,57020
taa_slice,timed_endpoints,53665
taa_slice,wire_length_um,319779
