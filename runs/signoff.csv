name,figure,value
jrx_link,bench_sample_bits_per_cycle,256
jrx_link,cell_area_um2,334260
jrx_link,core_area_um2,1.13068e+06
jrx_link,die_area_um2,1.1617e+06
jrx_link,excepted_endpoints,0
jrx_link,exceptions,4
jrx_link,hold_slack_ns,-0.011254
jrx_link,period_ns,7.272
jrx_link,power_mw,45.2338
jrx_link,setup_slack_ns,-1.14487
jrx_link,synth_cells,15213
jrx_link,timed_endpoints,15630
jrx_link,wire_length_um,1.53793e+06
