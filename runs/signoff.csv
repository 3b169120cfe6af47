name,figure,value
jrx,bench_sample_bits_per_cycle,256
jrx,cell_area_um2,350281
jrx,core_area_um2,1.22942e+07
jrx,die_area_um2,1.23805e+07
jrx,excepted_endpoints,3076
jrx,exceptions,10
jrx,hold_slack_ns,0.049252
jrx,max_delays_ns,7.272
jrx,period_ns,7.272
jrx,power_mw,230.712
jrx,setup_slack_ns,0.115229
jrx,synth_cells,14409
jrx,timed_endpoints,12813
jrx,wire_length_um,3.27769e+06
jrx_link,bench_sample_bits_per_cycle,256
jrx_link,cell_area_um2,344879
jrx_link,core_area_um2,1.13068e+06
jrx_link,die_area_um2,1.1617e+06
jrx_link,excepted_endpoints,0
jrx_link,exceptions,4
jrx_link,hold_slack_ns,0.016056
jrx_link,period_ns,7.272
jrx_link,power_mw,47.0448
jrx_link,setup_slack_ns,0.193621
jrx_link,synth_cells,15553
jrx_link,timed_endpoints,16198
jrx_link,wire_length_um,1.37305e+06
