name,figure,value
vfe,bench_cycles,29641
vfe,bench_points_per_cycle,1.742
vfe,cell_area_um2,23514.6
vfe,core_area_um2,54694.7
vfe,die_area_um2,57330
vfe,excepted_endpoints,7888
vfe,exceptions,18
vfe,hold_slack_ns,0.005238
vfe,max_delays_ns,15.714
vfe,period_ns,0.714
vfe,power_mw,45.7365
vfe,setup_slack_ns,0.017217
vfe,synth_cells,125223
vfe,timed_endpoints,139196
vfe,wire_length_um,1.07986e+06
