name,figure,value
attribute_setup,bench_quad_latency_cycles,5
attribute_setup,bench_setup_latency_cycles,15
attribute_setup,bench_triangle_interval_cycles,7
attribute_setup,cell_area_um2,18164.3
attribute_setup,core_area_um2,45720.5
attribute_setup,die_area_um2,47703.4
attribute_setup,excepted_endpoints,0
attribute_setup,exceptions,3
attribute_setup,hold_slack_ns,0.004943
attribute_setup,period_ns,0.943
attribute_setup,power_mw,82.5663
attribute_setup,setup_slack_ns,0.031081
attribute_setup,synth_cells,70890
attribute_setup,timed_endpoints,149551
attribute_setup,wire_length_um,1.00869e+06
attribute_setup_eco,bench_quad_latency_cycles,5
attribute_setup_eco,bench_setup_latency_cycles,15
attribute_setup_eco,bench_triangle_interval_cycles,7
attribute_setup_eco,cell_area_um2,18164.3
attribute_setup_eco,core_area_um2,45720.5
attribute_setup_eco,die_area_um2,47703.4
attribute_setup_eco,excepted_endpoints,0
attribute_setup_eco,exceptions,3
attribute_setup_eco,hold_slack_ns,0.004943
attribute_setup_eco,period_ns,0.943
attribute_setup_eco,power_mw,82.5687
attribute_setup_eco,setup_slack_ns,0.031057
attribute_setup_eco,synth_cells,71509
attribute_setup_eco,timed_endpoints,149559
attribute_setup_eco,wire_length_um,1.00935e+06
