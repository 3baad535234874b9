name,figure,value
mbaff,bench_pair_cycles,708
mbaff,cell_area_um2,881056
mbaff,core_area_um2,1.92259e+06
mbaff,die_area_um2,1.94703e+06
mbaff,excepted_endpoints,1362
mbaff,exceptions,10
mbaff,hold_slack_ns,0.074559
mbaff,max_delays_ns,7.52
mbaff,period_ns,7.52
mbaff,power_mw,84.6816
mbaff,setup_slack_ns,0.421658
mbaff,synth_cells,47850
mbaff,timed_endpoints,23583
mbaff,wire_length_um,3.78146e+06
mbaff_a1,bench_pair_cycles,708
mbaff_a1,cell_area_um2,881056
mbaff_a1,core_area_um2,1.92259e+06
mbaff_a1,die_area_um2,1.94703e+06
mbaff_a1,excepted_endpoints,1362
mbaff_a1,exceptions,10
mbaff_a1,hold_slack_ns,0.075077
mbaff_a1,max_delays_ns,7.52
mbaff_a1,period_ns,7.52
mbaff_a1,power_mw,84.6864
mbaff_a1,setup_slack_ns,0.421658
mbaff_a1,synth_cells,47894
mbaff_a1,timed_endpoints,23583
mbaff_a1,wire_length_um,3.79485e+06
