name,figure,value
rxfe,bench_symbols_per_cycle,0.6
rxfe,cell_area_um2,22307.8
rxfe,core_area_um2,52232.6
rxfe,die_area_um2,54281.5
rxfe,die_aspect,1.59152
rxfe,excepted_endpoints,170
rxfe,exceptions,20
rxfe,hold_slack_ns,0.005612
rxfe,max_delays_ns,11
rxfe,multicycles,3
rxfe,period_ns,1
rxfe,power_mw,157.461
rxfe,setup_slack_ns,0.009508
rxfe,synth_cells,162949
rxfe,timed_endpoints,63356
rxfe,wire_length_um,752055
