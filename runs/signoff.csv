name,figure,value
kalonji_btb,bench_l2_redirect_cycles,4
kalonji_btb,bench_predictions_per_kcycle,1000
kalonji_btb,cell_area_um2,7741.83
kalonji_btb,core_area_um2,24061.7
kalonji_btb,die_area_um2,24740.8
kalonji_btb,excepted_endpoints,0
kalonji_btb,exceptions,2
kalonji_btb,hold_slack_ns,0.007167
kalonji_btb,period_ns,1.25
kalonji_btb,power_mw,42.4105
kalonji_btb,setup_slack_ns,0.006952
kalonji_btb,synth_cells,43334
kalonji_btb,timed_endpoints,40812
kalonji_btb,wire_length_um,434213
