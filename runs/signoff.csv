name,figure,value
rxfe,bench_symbols_per_cycle,0.6
rxfe,cell_area_um2,22310.1
rxfe,core_area_um2,52232.6
rxfe,die_area_um2,54281.5
rxfe,die_aspect,1.59152
rxfe,excepted_endpoints,170
rxfe,exceptions,20
rxfe,hold_slack_ns,0.00623
rxfe,max_delays_ns,11
rxfe,multicycles,3
rxfe,period_ns,1
rxfe,power_mw,157.526
rxfe,setup_slack_ns,0.008363
rxfe,synth_cells,162949
rxfe,timed_endpoints,63356
rxfe,wire_length_um,755851
rxfe-eco,bench_symbols_per_cycle,0.6
rxfe-eco,cell_area_um2,21472.1
rxfe-eco,core_area_um2,52232.6
rxfe-eco,die_area_um2,54281.5
rxfe-eco,die_aspect,1.59152
rxfe-eco,excepted_endpoints,170
rxfe-eco,exceptions,20
rxfe-eco,hold_slack_ns,0.004435
rxfe-eco,max_delays_ns,11
rxfe-eco,multicycles,3
rxfe-eco,period_ns,1
rxfe-eco,power_mw,158.722
rxfe-eco,setup_slack_ns,4.1e-05
rxfe-eco,synth_cells,159549
rxfe-eco,timed_endpoints,60806
rxfe-eco,wire_length_um,744047
