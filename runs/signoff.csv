name,figure,value
gaida_dnc,bench_cycles,12736
gaida_dnc,bench_request_interval,1.916
gaida_dnc,cell_area_um2,18364.3
gaida_dnc,core_area_um2,53539.3
gaida_dnc,die_area_um2,55565.1
gaida_dnc,excepted_endpoints,384
gaida_dnc,exceptions,10
gaida_dnc,hold_slack_ns,0.003605
gaida_dnc,max_delays_ns,10.8333
gaida_dnc,period_ns,0.8333
gaida_dnc,power_mw,180.74
gaida_dnc,setup_slack_ns,0.039267
gaida_dnc,synth_cells,91748
gaida_dnc,timed_endpoints,113798
gaida_dnc,wire_length_um,1.06512e+06
