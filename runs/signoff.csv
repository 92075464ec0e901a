name,figure,value
cda_conditioner,bench_aligned_field_cycles,9643
cda_conditioner,bench_field_cycles,8192
cda_conditioner,bench_field_end_ns,56631
cda_conditioner,bench_field_start_ns,48923
cda_conditioner,cell_area_um2,5168.95
cda_conditioner,core_area_um2,12004.4
cda_conditioner,die_area_um2,12135.7
cda_conditioner,excepted_endpoints,0
cda_conditioner,exceptions,2
cda_conditioner,hold_slack_ns,0.004088
cda_conditioner,period_ns,0.941
cda_conditioner,power_mw,42.1599
cda_conditioner,setup_slack_ns,0.016279
cda_conditioner,synth_cells,28339
cda_conditioner,timed_endpoints,30380
cda_conditioner,wire_length_um,208032
cda_lane,bench_aligned_field_cycles,9643
cda_lane,bench_field_cycles,8192
cda_lane,bench_field_end_ns,56631
cda_lane,bench_field_start_ns,48923
cda_lane,cell_area_um2,8478.28
cda_lane,core_area_um2,17221.6
cda_lane,die_area_um2,17350.6
cda_lane,excepted_endpoints,0
cda_lane,exceptions,2
cda_lane,hold_slack_ns,0.000151
cda_lane,period_ns,0.941
cda_lane,power_mw,68.4361
cda_lane,setup_slack_ns,0.002862
cda_lane,synth_cells,49366
cda_lane,timed_endpoints,32794
cda_lane,wire_length_um,360308
cda_top,bench_aligned_field_cycles,9643
cda_top,bench_field_cycles,8192
cda_top,bench_field_end_ns,56631
cda_top,bench_field_start_ns,48923
cda_top,cell_area_um2,1282.65
cda_top,core_area_um2,93752
cda_top,die_area_um2,94056.6
cda_top,excepted_endpoints,372
cda_top,exceptions,12
cda_top,hold_slack_ns,0.004194
cda_top,max_delays_ns,10.941
cda_top,period_ns,0.941
cda_top,power_mw,319.344
cda_top,setup_slack_ns,0.018008
cda_top,synth_cells,5540
cda_top,timed_endpoints,7866
cda_top,wire_length_um,160199
