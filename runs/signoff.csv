name,figure,value
attribute_setup,bench_quad_latency_cycles,5
attribute_setup,bench_setup_latency_cycles,15
attribute_setup,bench_triangle_interval_cycles,7
attribute_setup,cell_area_um2,6865.02
attribute_setup,core_area_um2,31387.8
attribute_setup,die_area_um2,33034.8
attribute_setup,excepted_endpoints,0
attribute_setup,exceptions,3
attribute_setup,hold_slack_ns,0.005218
attribute_setup,period_ns,0.943
attribute_setup,power_mw,74.9958
attribute_setup,setup_slack_ns,0.045487
attribute_setup,synth_cells,39502
attribute_setup,timed_endpoints,39532
attribute_setup,wire_length_um,420123
