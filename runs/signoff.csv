name,figure,value
jdd_tile,bench_cycles_per_quad,20.771
jdd_tile,bench_power_from_ns,152365
jdd_tile,bench_power_to_ns,191497
jdd_tile,cell_area_um2,1613.32
jdd_tile,core_area_um2,2700.68
jdd_tile,die_area_um2,2831.32
jdd_tile,excepted_endpoints,0
jdd_tile,exceptions,2
jdd_tile,hold_slack_ns,0.011415
jdd_tile,period_ns,0.889
jdd_tile,power_mw,1.25927
jdd_tile,setup_slack_ns,0.0134
jdd_tile,synth_cells,8017
jdd_tile,timed_endpoints,7658
jdd_tile,wire_length_um,75000.3
jdd_tile_compact,bench_cycles_per_quad,20.771
jdd_tile_compact,bench_power_from_ns,152365
jdd_tile_compact,bench_power_to_ns,191497
jdd_tile_compact,cell_area_um2,1588.83
jdd_tile_compact,core_area_um2,2701.38
jdd_tile_compact,die_area_um2,2820.36
jdd_tile_compact,excepted_endpoints,0
jdd_tile_compact,exceptions,2
jdd_tile_compact,hold_slack_ns,0.012052
jdd_tile_compact,period_ns,0.889
jdd_tile_compact,power_mw,1.1849
jdd_tile_compact,setup_slack_ns,0.036986
jdd_tile_compact,synth_cells,8017
jdd_tile_compact,timed_endpoints,7658
jdd_tile_compact,wire_length_um,66815.1
jdd_tile_low_power,bench_cycles_per_quad,20.771
jdd_tile_low_power,bench_power_from_ns,152365
jdd_tile_low_power,bench_power_to_ns,191497
jdd_tile_low_power,cell_area_um2,1587.67
jdd_tile_low_power,core_area_um2,2701.38
jdd_tile_low_power,die_area_um2,2820.36
jdd_tile_low_power,excepted_endpoints,0
jdd_tile_low_power,exceptions,2
jdd_tile_low_power,hold_slack_ns,0.011978
jdd_tile_low_power,period_ns,0.889
jdd_tile_low_power,power_mw,1.17449
jdd_tile_low_power,setup_slack_ns,0.035591
jdd_tile_low_power,synth_cells,8017
jdd_tile_low_power,timed_endpoints,7658
jdd_tile_low_power,wire_length_um,66831.1
jdd_top,bench_cycles_per_quad,20.771
jdd_top,bench_power_from_ns,152365
jdd_top,bench_power_to_ns,191497
jdd_top,cell_area_um2,7614.57
jdd_top,core_area_um2,130184
jdd_top,die_area_um2,183370
jdd_top,excepted_endpoints,326
jdd_top,exceptions,13
jdd_top,hold_slack_ns,0.01012
jdd_top,max_delays_ns,0.889
jdd_top,period_ns,0.889
jdd_top,power_mw,56.663
jdd_top,setup_slack_ns,0.014375
jdd_top,synth_cells,23244
jdd_top,timed_endpoints,29673
jdd_top,wire_length_um,1.30815e+06
jdd_top_compact,bench_cycles_per_quad,20.771
jdd_top_compact,bench_power_from_ns,152365
jdd_top_compact,bench_power_to_ns,191497
jdd_top_compact,cell_area_um2,7525.26
jdd_top_compact,core_area_um2,83530.5
jdd_top_compact,die_area_um2,136464
jdd_top_compact,excepted_endpoints,326
jdd_top_compact,exceptions,13
jdd_top_compact,hold_slack_ns,0.009189
jdd_top_compact,max_delays_ns,0.889
jdd_top_compact,period_ns,0.889
jdd_top_compact,power_mw,55.9255
jdd_top_compact,setup_slack_ns,0.024168
jdd_top_compact,synth_cells,25505
jdd_top_compact,timed_endpoints,31209
jdd_top_compact,wire_length_um,1.15045e+06
jdd_top_eco,bench_cycles_per_quad,20.771
jdd_top_eco,bench_power_from_ns,152365
jdd_top_eco,bench_power_to_ns,191497
jdd_top_eco,cell_area_um2,7547.13
jdd_top_eco,core_area_um2,130184
jdd_top_eco,die_area_um2,183370
jdd_top_eco,excepted_endpoints,326
jdd_top_eco,exceptions,13
jdd_top_eco,hold_slack_ns,0.009738
jdd_top_eco,max_delays_ns,0.889
jdd_top_eco,period_ns,0.889
jdd_top_eco,power_mw,56.6932
jdd_top_eco,setup_slack_ns,0.028477
jdd_top_eco,synth_cells,23375
jdd_top_eco,timed_endpoints,29673
jdd_top_eco,wire_length_um,1.30773e+06
jdd_top_low_power,bench_cycles_per_quad,20.771
jdd_top_low_power,bench_power_from_ns,152365
jdd_top_low_power,bench_power_to_ns,191497
jdd_top_low_power,cell_area_um2,7497.27
jdd_top_low_power,core_area_um2,83530.5
jdd_top_low_power,die_area_um2,136464
jdd_top_low_power,excepted_endpoints,326
jdd_top_low_power,exceptions,13
jdd_top_low_power,hold_slack_ns,0.008568
jdd_top_low_power,max_delays_ns,0.889
jdd_top_low_power,period_ns,0.889
jdd_top_low_power,power_mw,51.5404
jdd_top_low_power,setup_slack_ns,0.046961
jdd_top_low_power,synth_cells,24298
jdd_top_low_power,timed_endpoints,31293
jdd_top_low_power,wire_length_um,1.14791e+06
