name,figure,value
fde-base,bench_block_cycles,6343
fde-base,bench_transform_cycles,288
fde-base,cell_area_um2,549928
fde-base,core_area_um2,2.59573e+06
fde-base,die_area_um2,2.66261e+06
fde-base,excepted_endpoints,484
fde-base,exceptions,14
fde-base,hold_slack_ns,0.063211
fde-base,max_delays_ns,19.157
fde-base,period_ns,8.138
fde-base,power_mw,36.8259
fde-base,setup_slack_ns,0.234823
fde-base,synth_cells,31616
fde-base,timed_endpoints,22613
fde-base,wire_length_um,2.5992e+06
fde-base-eco,bench_block_cycles,6343
fde-base-eco,bench_transform_cycles,288
fde-base-eco,cell_area_um2,545601
fde-base-eco,core_area_um2,2.59573e+06
fde-base-eco,die_area_um2,2.66261e+06
fde-base-eco,excepted_endpoints,490
fde-base-eco,exceptions,16
fde-base-eco,hold_slack_ns,0.072955
fde-base-eco,max_delays_ns,19.157
fde-base-eco,period_ns,8.138
fde-base-eco,power_mw,36.8819
fde-base-eco,setup_slack_ns,0.421551
fde-base-eco,synth_cells,31708
fde-base-eco,timed_endpoints,22537
fde-base-eco,wire_length_um,2.6081e+06
fde-final,bench_block_cycles,6343
fde-final,bench_transform_cycles,288
fde-final,cell_area_um2,677136
fde-final,core_area_um2,2.59573e+06
fde-final,die_area_um2,2.66261e+06
fde-final,excepted_endpoints,1604
fde-final,exceptions,14
fde-final,hold_slack_ns,0.051414
fde-final,max_delays_ns,19.157
fde-final,period_ns,8.138
fde-final,power_mw,38.2706
fde-final,setup_slack_ns,0.130741
fde-final,synth_cells,37957
fde-final,timed_endpoints,29709
fde-final,wire_length_um,2.98183e+06
fde-final-eco,bench_block_cycles,6343
fde-final-eco,bench_transform_cycles,288
fde-final-eco,cell_area_um2,669650
fde-final-eco,core_area_um2,2.59573e+06
fde-final-eco,die_area_um2,2.66261e+06
fde-final-eco,excepted_endpoints,1610
fde-final-eco,exceptions,16
fde-final-eco,hold_slack_ns,0.066502
fde-final-eco,max_delays_ns,19.157
fde-final-eco,period_ns,8.138
fde-final-eco,power_mw,38.0959
fde-final-eco,setup_slack_ns,0.153022
fde-final-eco,synth_cells,37765
fde-final-eco,timed_endpoints,29647
fde-final-eco,wire_length_um,2.97496e+06
