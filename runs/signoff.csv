name,figure,value
pumori_sde,bench_cycles,234754
pumori_sde,bench_mpixels_per_s,445
pumori_sde,cell_area_um2,19819.7
pumori_sde,core_area_um2,64564.4
pumori_sde,die_area_um2,66839.4
pumori_sde,excepted_endpoints,432
pumori_sde,exceptions,20
pumori_sde,hold_slack_ns,0.001063
pumori_sde,max_delays_ns,42.8661
pumori_sde,period_ns,0.941
pumori_sde,power_mw,88.1369
pumori_sde,setup_slack_ns,0.000855
pumori_sde,synth_cells,109407
pumori_sde,timed_endpoints,99957
pumori_sde,wire_length_um,1.11728e+06
