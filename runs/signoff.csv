name,figure,value
gaida_dnc,bench_cycles,12856
gaida_dnc,bench_request_interval,1.894
gaida_dnc,cell_area_um2,18472.3
gaida_dnc,core_area_um2,53539.3
gaida_dnc,die_area_um2,55565.1
gaida_dnc,excepted_endpoints,384
gaida_dnc,exceptions,10
gaida_dnc,hold_slack_ns,0.007641
gaida_dnc,max_delays_ns,10.8333
gaida_dnc,period_ns,0.8333
gaida_dnc,power_mw,182.205
gaida_dnc,setup_slack_ns,0.029047
gaida_dnc,synth_cells,93492
gaida_dnc,timed_endpoints,113932
gaida_dnc,wire_length_um,1.08307e+06
gaida_dnc_eco1,bench_cycles,12856
gaida_dnc_eco1,bench_request_interval,1.894
gaida_dnc_eco1,cell_area_um2,18482.3
gaida_dnc_eco1,core_area_um2,53539.3
gaida_dnc_eco1,die_area_um2,55565.1
gaida_dnc_eco1,excepted_endpoints,384
gaida_dnc_eco1,exceptions,10
gaida_dnc_eco1,hold_slack_ns,0.007744
gaida_dnc_eco1,max_delays_ns,10.8333
gaida_dnc_eco1,period_ns,0.8333
gaida_dnc_eco1,power_mw,182.218
gaida_dnc_eco1,setup_slack_ns,0.02926
gaida_dnc_eco1,synth_cells,92805
gaida_dnc_eco1,timed_endpoints,113936
gaida_dnc_eco1,wire_length_um,1.08791e+06
gaida_dnc_eco2,bench_cycles,12856
gaida_dnc_eco2,bench_request_interval,1.894
gaida_dnc_eco2,cell_area_um2,18417.4
gaida_dnc_eco2,core_area_um2,53539.3
gaida_dnc_eco2,die_area_um2,55565.1
gaida_dnc_eco2,excepted_endpoints,384
gaida_dnc_eco2,exceptions,10
gaida_dnc_eco2,hold_slack_ns,0.006837
gaida_dnc_eco2,max_delays_ns,10.8333
gaida_dnc_eco2,period_ns,0.8333
gaida_dnc_eco2,power_mw,181.044
gaida_dnc_eco2,setup_slack_ns,0.021125
gaida_dnc_eco2,synth_cells,92834
gaida_dnc_eco2,timed_endpoints,113940
gaida_dnc_eco2,wire_length_um,1.09067e+06
gaida_dnc_v2,bench_cycles,12856
gaida_dnc_v2,bench_request_interval,1.894
gaida_dnc_v2,cell_area_um2,18417.4
gaida_dnc_v2,core_area_um2,53539.3
gaida_dnc_v2,die_area_um2,55565.1
gaida_dnc_v2,excepted_endpoints,384
gaida_dnc_v2,exceptions,10
gaida_dnc_v2,hold_slack_ns,0.006847
gaida_dnc_v2,max_delays_ns,10.8333
gaida_dnc_v2,period_ns,0.8333
gaida_dnc_v2,power_mw,181.042
gaida_dnc_v2,setup_slack_ns,0.021138
gaida_dnc_v2,synth_cells,92805
gaida_dnc_v2,timed_endpoints,113940
gaida_dnc_v2,wire_length_um,1.08992e+06
gaida_dnc_v3,bench_cycles,12856
gaida_dnc_v3,bench_request_interval,1.894
gaida_dnc_v3,cell_area_um2,18445.2
gaida_dnc_v3,core_area_um2,53539.3
gaida_dnc_v3,die_area_um2,55565.1
gaida_dnc_v3,excepted_endpoints,384
gaida_dnc_v3,exceptions,10
gaida_dnc_v3,hold_slack_ns,0.008069
gaida_dnc_v3,max_delays_ns,10.8333
gaida_dnc_v3,period_ns,0.8333
gaida_dnc_v3,power_mw,181.183
gaida_dnc_v3,setup_slack_ns,0.015548
gaida_dnc_v3,synth_cells,92676
gaida_dnc_v3,timed_endpoints,113990
gaida_dnc_v3,wire_length_um,1.09255e+06
