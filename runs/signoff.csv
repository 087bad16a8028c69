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
