name,figure,value
quiraing_ecu,bench_cycles_per_block,8.84
quiraing_ecu,bench_frame_cycles,41288
quiraing_ecu,cell_area_um2,2.37226e+06
quiraing_ecu,core_area_um2,7.24845e+06
quiraing_ecu,die_area_um2,7.36875e+06
quiraing_ecu,excepted_endpoints,5092
quiraing_ecu,exceptions,20
quiraing_ecu,hold_slack_ns,0.046267
quiraing_ecu,max_delays_ns,68.7
quiraing_ecu,period_ns,8.7
quiraing_ecu,power_mw,133.157
quiraing_ecu,setup_slack_ns,0.30023
quiraing_ecu,synth_cells,91375
quiraing_ecu,timed_endpoints,89877
quiraing_ecu,wire_length_um,7.53174e+06
quiraing_ecu_eco,bench_cycles_per_block,8.85
quiraing_ecu_eco,bench_frame_cycles,41342
quiraing_ecu_eco,cell_area_um2,2.37535e+06
quiraing_ecu_eco,core_area_um2,7.24845e+06
quiraing_ecu_eco,die_area_um2,7.36875e+06
quiraing_ecu_eco,eco_cells_changed,173
quiraing_ecu_eco,excepted_endpoints,5092
quiraing_ecu_eco,exceptions,20
quiraing_ecu_eco,hold_slack_ns,0.04627
quiraing_ecu_eco,max_delays_ns,68.7
quiraing_ecu_eco,period_ns,8.7
quiraing_ecu_eco,power_mw,133.224
quiraing_ecu_eco,setup_slack_ns,0.30023
quiraing_ecu_eco,synth_cells,92623
quiraing_ecu_eco,timed_endpoints,89877
quiraing_ecu_eco,wire_length_um,7.59991e+06
