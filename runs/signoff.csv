name,figure,value
mbaff,bench_pair_cycles,708
mbaff,cell_area_um2,881533
mbaff,core_area_um2,1.91339e+06
mbaff,die_area_um2,1.93776e+06
mbaff,excepted_endpoints,1362
mbaff,exceptions,10
mbaff,hold_slack_ns,0.070222
mbaff,max_delays_ns,7.52
mbaff,period_ns,7.52
mbaff,power_mw,84.5491
mbaff,setup_slack_ns,0.416716
mbaff,synth_cells,47922
mbaff,timed_endpoints,23610
mbaff,wire_length_um,3.78919e+06
mbaff_a1,bench_pair_cycles,708
mbaff_a1,cell_area_um2,881533
mbaff_a1,core_area_um2,1.91339e+06
mbaff_a1,die_area_um2,1.93776e+06
mbaff_a1,excepted_endpoints,1362
mbaff_a1,exceptions,10
mbaff_a1,hold_slack_ns,0.070222
mbaff_a1,max_delays_ns,7.52
mbaff_a1,period_ns,7.52
mbaff_a1,power_mw,84.5531
mbaff_a1,setup_slack_ns,0.415166
mbaff_a1,synth_cells,47951
mbaff_a1,timed_endpoints,23610
mbaff_a1,wire_length_um,3.80386e+06
