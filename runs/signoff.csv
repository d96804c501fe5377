name,figure,value
vfe,bench_cycles,29641
vfe,bench_points_per_cycle,1.742
vfe,cell_area_um2,23540.7
vfe,core_area_um2,54694.7
vfe,die_area_um2,57330
vfe,excepted_endpoints,7888
vfe,exceptions,18
vfe,hold_slack_ns,0.00603
vfe,max_delays_ns,15.714
vfe,period_ns,0.714
vfe,power_mw,45.8497
vfe,setup_slack_ns,0.016962
vfe,synth_cells,125553
vfe,timed_endpoints,139220
vfe,wire_length_um,1.07265e+06
