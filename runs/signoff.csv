name,figure,value
rxf_unit,bench_pairs_per_kcycle,2000
rxf_unit,cell_area_um2,11870.4
rxf_unit,core_area_um2,26350.6
rxf_unit,die_area_um2,27777.5
rxf_unit,excepted_endpoints,0
rxf_unit,exceptions,4
rxf_unit,hold_slack_ns,0.008668
rxf_unit,period_ns,1
rxf_unit,power_mw,30.4611
rxf_unit,setup_slack_ns,0.0008
rxf_unit,synth_cells,77019
rxf_unit,timed_endpoints,43268
rxf_unit,wire_length_um,391046
rxf_unit_eco1,bench_pairs_per_kcycle,2000
rxf_unit_eco1,cell_area_um2,11880.7
rxf_unit_eco1,core_area_um2,26350.6
rxf_unit_eco1,die_area_um2,27777.5
rxf_unit_eco1,excepted_endpoints,0
rxf_unit_eco1,exceptions,4
rxf_unit_eco1,hold_slack_ns,0.005947
rxf_unit_eco1,period_ns,1
rxf_unit_eco1,power_mw,30.829
rxf_unit_eco1,setup_slack_ns,0.010141
rxf_unit_eco1,synth_cells,77178
rxf_unit_eco1,timed_endpoints,43190
rxf_unit_eco1,wire_length_um,389059
