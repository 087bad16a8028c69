name,figure,value
attribute_setup,bench_quad_latency_cycles,5
attribute_setup,bench_setup_latency_cycles,15
attribute_setup,bench_triangle_interval_cycles,7
attribute_setup,cell_area_um2,7030.39
attribute_setup,core_area_um2,31387.8
attribute_setup,die_area_um2,33034.8
attribute_setup,excepted_endpoints,0
attribute_setup,exceptions,3
attribute_setup,hold_slack_ns,0.006728
attribute_setup,period_ns,0.893
attribute_setup,power_mw,77.9785
attribute_setup,setup_slack_ns,0.02924
attribute_setup,synth_cells,40472
attribute_setup,timed_endpoints,39526
attribute_setup,wire_length_um,426459
attribute_setup-eco2,bench_quad_latency_cycles,5
attribute_setup-eco2,bench_setup_latency_cycles,15
attribute_setup-eco2,bench_triangle_interval_cycles,7
attribute_setup-eco2,cell_area_um2,7089.8
attribute_setup-eco2,core_area_um2,31387.8
attribute_setup-eco2,die_area_um2,33034.8
attribute_setup-eco2,excepted_endpoints,0
attribute_setup-eco2,exceptions,3
attribute_setup-eco2,hold_slack_ns,0.006328
attribute_setup-eco2,period_ns,0.893
attribute_setup-eco2,power_mw,78.5867
attribute_setup-eco2,setup_slack_ns,0.040569
attribute_setup-eco2,synth_cells,40928
attribute_setup-eco2,timed_endpoints,40326
attribute_setup-eco2,wire_length_um,439634
attribute_setup-square,bench_quad_latency_cycles,5
attribute_setup-square,bench_setup_latency_cycles,15
attribute_setup-square,bench_triangle_interval_cycles,7
attribute_setup-square,cell_area_um2,7092.35
attribute_setup-square,core_area_um2,31371.5
attribute_setup-square,die_area_um2,32920.5
attribute_setup-square,excepted_endpoints,0
attribute_setup-square,exceptions,3
attribute_setup-square,hold_slack_ns,0.006581
attribute_setup-square,period_ns,0.893
attribute_setup-square,power_mw,78.5236
attribute_setup-square,setup_slack_ns,0.032332
attribute_setup-square,synth_cells,40472
attribute_setup-square,timed_endpoints,39508
attribute_setup-square,wire_length_um,430946
attribute_setup-square-eco2,bench_quad_latency_cycles,5
attribute_setup-square-eco2,bench_setup_latency_cycles,15
attribute_setup-square-eco2,bench_triangle_interval_cycles,7
attribute_setup-square-eco2,cell_area_um2,7262.85
attribute_setup-square-eco2,core_area_um2,31371.5
attribute_setup-square-eco2,die_area_um2,32920.5
attribute_setup-square-eco2,excepted_endpoints,0
attribute_setup-square-eco2,exceptions,3
attribute_setup-square-eco2,hold_slack_ns,0.005962
attribute_setup-square-eco2,period_ns,0.893
attribute_setup-square-eco2,power_mw,78.9268
attribute_setup-square-eco2,setup_slack_ns,0.047324
attribute_setup-square-eco2,synth_cells,40928
attribute_setup-square-eco2,timed_endpoints,40314
attribute_setup-square-eco2,wire_length_um,432889
