name,figure,value
fde-base,bench_block_cycles,6343
fde-base,bench_transform_cycles,288
fde-base,cell_area_um2,529112
fde-base,core_area_um2,2.59573e+06
fde-base,die_area_um2,2.66261e+06
fde-base,excepted_endpoints,482
fde-base,exceptions,15
fde-base,hold_slack_ns,0.042404
fde-base,max_delays_ns,12
fde-base,period_ns,8.695
fde-base,power_mw,33.8155
fde-base,setup_slack_ns,0.486115
fde-base,synth_cells,31489
fde-base,timed_endpoints,22517
fde-base,wire_length_um,2.53493e+06
