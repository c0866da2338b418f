name,figure,value
rxf_unit,bench_pairs_per_kcycle,2000
rxf_unit,cell_area_um2,12090.4
rxf_unit,core_area_um2,26350.6
rxf_unit,die_area_um2,27777.5
rxf_unit,excepted_endpoints,0
rxf_unit,exceptions,4
rxf_unit,hold_slack_ns,0.007866
rxf_unit,period_ns,1
rxf_unit,power_mw,31.1787
rxf_unit,setup_slack_ns,0.002699
rxf_unit,synth_cells,77461
rxf_unit,timed_endpoints,42136
rxf_unit,wire_length_um,386690
