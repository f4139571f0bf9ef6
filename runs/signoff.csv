name,figure,value
dic,bench_delivery_per_kcycle,1000
dic,bench_fill_per_kcycle,1000
dic,bench_redirect_cycles,4
dic,cell_area_um2,6703.33
dic,core_area_um2,40952.9
dic,die_area_um2,42830.8
dic,excepted_endpoints,302
dic,exceptions,19
dic,hold_slack_ns,0.00657
dic,max_delays_ns,2.06257
dic,period_ns,1.16257
dic,power_mw,123.455
dic,setup_slack_ns,0.007477
dic,synth_cells,35792
dic,timed_endpoints,35444
dic,wire_length_um,617002
dic_eco1,bench_delivery_per_kcycle,1000
dic_eco1,bench_fill_per_kcycle,1000
dic_eco1,bench_redirect_cycles,4
dic_eco1,cell_area_um2,6709.75
dic_eco1,core_area_um2,40952.9
dic_eco1,die_area_um2,42830.8
dic_eco1,excepted_endpoints,942
dic_eco1,exceptions,19
dic_eco1,hold_slack_ns,0.006452
dic_eco1,max_delays_ns,2.06257
dic_eco1,period_ns,1.16257
dic_eco1,power_mw,123.461
dic_eco1,setup_slack_ns,0.007009
dic_eco1,synth_cells,35810
dic_eco1,timed_endpoints,35444
dic_eco1,wire_length_um,618870
