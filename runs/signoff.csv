name,figure,value
halmstad_xc,bench_throughput_pct,100
halmstad_xc,cell_area_um2,12555.9
halmstad_xc,core_area_um2,28587.1
halmstad_xc,die_area_um2,30078.2
halmstad_xc,excepted_endpoints,17192
halmstad_xc,exceptions,30
halmstad_xc,hold_slack_ns,0.007248
halmstad_xc,max_delays_ns,8
halmstad_xc,period_ns,1
halmstad_xc,power_mw,63.5858
halmstad_xc,setup_slack_ns,0.064337
halmstad_xc,synth_cells,71354
halmstad_xc,timed_endpoints,57646
halmstad_xc,wire_length_um,548846
halmstad_xc_eco,bench_throughput_pct,100
halmstad_xc_eco,cell_area_um2,12370.7
halmstad_xc_eco,core_area_um2,28587.1
halmstad_xc_eco,die_area_um2,30078.2
halmstad_xc_eco,excepted_endpoints,15956
halmstad_xc_eco,exceptions,30
halmstad_xc_eco,hold_slack_ns,0.00366
halmstad_xc_eco,max_delays_ns,8
halmstad_xc_eco,period_ns,1
halmstad_xc_eco,power_mw,62.8317
halmstad_xc_eco,setup_slack_ns,0.053263
halmstad_xc_eco,synth_cells,65027
halmstad_xc_eco,timed_endpoints,54297
halmstad_xc_eco,wire_length_um,540109
