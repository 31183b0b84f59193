name,figure,value
haiphong_aoi,bench_tile_cycles,3490
haiphong_aoi,cell_area_um2,2.80121e+06
haiphong_aoi,core_area_um2,6.59211e+06
haiphong_aoi,die_area_um2,6.78408e+06
haiphong_aoi,excepted_endpoints,20785
haiphong_aoi,exceptions,18
haiphong_aoi,hold_slack_ns,0.049909
haiphong_aoi,max_delays_ns,65.361
haiphong_aoi,period_ns,8.695
haiphong_aoi,power_mw,103.611
haiphong_aoi,setup_slack_ns,0.010695
haiphong_aoi,synth_cells,283607
haiphong_aoi,timed_endpoints,101897
haiphong_aoi,wire_length_um,1.07398e+07
haiphong_aoi_eco,bench_tile_cycles,3490
haiphong_aoi_eco,cell_area_um2,2.80689e+06
haiphong_aoi_eco,core_area_um2,6.59211e+06
haiphong_aoi_eco,die_area_um2,6.78408e+06
haiphong_aoi_eco,eco_changed_pct,0.585514
haiphong_aoi_eco,excepted_endpoints,20785
haiphong_aoi_eco,exceptions,18
haiphong_aoi_eco,hold_slack_ns,0.051704
haiphong_aoi_eco,max_delays_ns,65.361
haiphong_aoi_eco,period_ns,8.695
haiphong_aoi_eco,power_mw,105.617
haiphong_aoi_eco,setup_slack_ns,-0.077461
haiphong_aoi_eco,synth_cells,283607
haiphong_aoi_eco,timed_endpoints,101897
haiphong_aoi_eco,wire_length_um,1.07485e+07
