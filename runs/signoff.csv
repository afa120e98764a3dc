name,figure,value
gsc_lane,bench_gate_cycles,120
gsc_lane,cell_area_um2,512472
gsc_lane,core_area_um2,1.21222e+06
gsc_lane,die_area_um2,1.23208e+06
gsc_lane,excepted_endpoints,684
gsc_lane,exceptions,9
gsc_lane,hold_slack_ns,0.063371
gsc_lane,max_delays_ns,13.888
gsc_lane,multicycles,3
gsc_lane,period_ns,6.944
gsc_lane,power_mw,17.2605
gsc_lane,setup_slack_ns,0.384376
gsc_lane,synth_cells,22243
gsc_lane,timed_endpoints,20486
gsc_lane,wire_length_um,1.4545e+06
gsc_lane_drill,cell_area_um2,512472
gsc_lane_drill,core_area_um2,1.21222e+06
gsc_lane_drill,die_area_um2,1.23208e+06
gsc_lane_drill,excepted_endpoints,684
gsc_lane_drill,exceptions,9
gsc_lane_drill,hold_slack_ns,0.063399
gsc_lane_drill,max_delays_ns,13.888
gsc_lane_drill,multicycles,3
gsc_lane_drill,period_ns,6.944
gsc_lane_drill,power_mw,17.2693
gsc_lane_drill,setup_slack_ns,0.379043
gsc_lane_drill,timed_endpoints,20490
gsc_lane_drill,wire_length_um,1.45621e+06
gsc_lane_eco,bench_gate_cycles,120
gsc_lane_eco,cell_area_um2,601038
gsc_lane_eco,core_area_um2,1.39119e+06
gsc_lane_eco,die_area_um2,1.41246e+06
gsc_lane_eco,excepted_endpoints,704
gsc_lane_eco,exceptions,7
gsc_lane_eco,hold_slack_ns,0.051579
gsc_lane_eco,max_delays_ns,16.666
gsc_lane_eco,period_ns,8.333
gsc_lane_eco,power_mw,26.9549
gsc_lane_eco,setup_slack_ns,0.639681
gsc_lane_eco,synth_cells,27459
gsc_lane_eco,timed_endpoints,20248
gsc_lane_eco,wire_length_um,1.70978e+06
gsc_lane_saturation,bench_gate_cycles,120
gsc_lane_saturation,cell_area_um2,512472
gsc_lane_saturation,core_area_um2,1.21222e+06
gsc_lane_saturation,die_area_um2,1.23208e+06
gsc_lane_saturation,excepted_endpoints,684
gsc_lane_saturation,exceptions,9
gsc_lane_saturation,hold_slack_ns,0.063371
gsc_lane_saturation,max_delays_ns,13.888
gsc_lane_saturation,multicycles,3
gsc_lane_saturation,period_ns,6.944
gsc_lane_saturation,power_mw,17.2371
gsc_lane_saturation,setup_slack_ns,0.384039
gsc_lane_saturation,synth_cells,22370
gsc_lane_saturation,timed_endpoints,20486
gsc_lane_saturation,wire_length_um,1.45519e+06
wragby_gsc,bench_gate_cycles,120
wragby_gsc,cell_area_um2,459027
wragby_gsc,core_area_um2,1.09543e+06
wragby_gsc,die_area_um2,6.12745e+06
wragby_gsc,excepted_endpoints,3584
wragby_gsc,exceptions,16
wragby_gsc,hold_slack_ns,0.082425
wragby_gsc,max_delays_ns,46.944
wragby_gsc,period_ns,6.944
wragby_gsc,power_mw,73.8535
wragby_gsc,setup_slack_ns,0.281625
wragby_gsc,synth_cells,13954
wragby_gsc,timed_endpoints,23821
wragby_gsc,wire_length_um,2.16656e+06
wragby_gsc_eco,bench_gate_cycles,120
wragby_gsc_eco,cell_area_um2,576444
wragby_gsc_eco,core_area_um2,1.27306e+06
wragby_gsc_eco,die_area_um2,7.03395e+06
wragby_gsc_eco,excepted_endpoints,4314
wragby_gsc_eco,exceptions,15
wragby_gsc_eco,hold_slack_ns,0.105335
wragby_gsc_eco,max_delays_ns,8.333
wragby_gsc_eco,period_ns,8.333
wragby_gsc_eco,power_mw,135.948
wragby_gsc_eco,setup_slack_ns,0.61505
wragby_gsc_eco,synth_cells,19301
wragby_gsc_eco,timed_endpoints,22088
wragby_gsc_eco,wire_length_um,2.66754e+06
wragby_gsc_saturation,bench_gate_cycles,120
wragby_gsc_saturation,cell_area_um2,459027
wragby_gsc_saturation,core_area_um2,1.09543e+06
wragby_gsc_saturation,die_area_um2,6.12745e+06
wragby_gsc_saturation,excepted_endpoints,3584
wragby_gsc_saturation,exceptions,16
wragby_gsc_saturation,hold_slack_ns,0.08243
wragby_gsc_saturation,max_delays_ns,46.944
wragby_gsc_saturation,period_ns,6.944
wragby_gsc_saturation,power_mw,73.7597
wragby_gsc_saturation,setup_slack_ns,0.281625
wragby_gsc_saturation,synth_cells,13954
wragby_gsc_saturation,timed_endpoints,23821
wragby_gsc_saturation,wire_length_um,2.16656e+06
