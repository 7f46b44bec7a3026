name,figure,value
fhtx,bench_symbol_cycles,32998
fhtx,cell_area_um2,16182.5
fhtx,core_area_um2,92100.1
fhtx,die_area_um2,97418.9
fhtx,die_aspect,4
fhtx,excepted_endpoints,9086
fhtx,exceptions,17
fhtx,hold_slack_ns,0.009845
fhtx,max_delays_ns,0.904
fhtx,period_ns,0.904
fhtx,power_mw,134.968
fhtx,setup_slack_ns,0.015658
fhtx,symbols_per_second,33514.8
fhtx,synth_cells,104569
fhtx,timed_endpoints,65721
fhtx,wire_length_um,772497
