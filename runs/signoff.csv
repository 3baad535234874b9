name,figure,value
mbaff,bench_pair_cycles,708
mbaff,cell_area_um2,918620
mbaff,core_area_um2,1.92259e+06
mbaff,die_area_um2,1.94703e+06
mbaff,excepted_endpoints,1338
mbaff,exceptions,10
mbaff,hold_slack_ns,0.071172
mbaff,max_delays_ns,7.52
mbaff,period_ns,7.52
mbaff,power_mw,107.421
mbaff,setup_slack_ns,0.130648
mbaff,synth_cells,49215
mbaff,timed_endpoints,23510
mbaff,wire_length_um,3.86739e+06
