name,figure,value
calypso,bench_ch0_gbps,25.4
calypso,bench_ch1_gbps,25.4
calypso,bench_ingress_gbps,51.263
calypso,cell_area_um2,16557.7
calypso,core_area_um2,57803.8
calypso,die_area_um2,60069.4
calypso,excepted_endpoints,0
calypso,exceptions,2
calypso,hold_slack_ns,0.017919
calypso,period_ns,0.709
calypso,power_mw,208.34
calypso,setup_slack_ns,0.019936
calypso,synth_cells,86775
calypso,timed_endpoints,92166
calypso,wire_length_um,1.33317e+06
