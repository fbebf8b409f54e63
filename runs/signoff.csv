name,figure,value
fde-base,bench_block_cycles,6343
fde-base,bench_transform_cycles,288
fde-base,cell_area_um2,528090
fde-base,core_area_um2,2.59573e+06
fde-base,die_area_um2,2.66261e+06
fde-base,excepted_endpoints,482
fde-base,exceptions,15
fde-base,hold_slack_ns,0.070881
fde-base,max_delays_ns,12
fde-base,period_ns,8.695
fde-base,power_mw,33.7869
fde-base,setup_slack_ns,0.335385
fde-base,synth_cells,31489
fde-base,timed_endpoints,22517
fde-base,wire_length_um,2.5331e+06
fde-final,bench_block_cycles,6343
fde-final,bench_transform_cycles,288
fde-final,cell_area_um2,664348
fde-final,core_area_um2,2.59573e+06
fde-final,die_area_um2,2.66261e+06
fde-final,excepted_endpoints,1570
fde-final,exceptions,15
fde-final,hold_slack_ns,0.045821
fde-final,max_delays_ns,12
fde-final,period_ns,8.695
fde-final,power_mw,40.3189
fde-final,setup_slack_ns,0.321766
fde-final,synth_cells,39224
fde-final,timed_endpoints,29564
fde-final,wire_length_um,2.88873e+06
