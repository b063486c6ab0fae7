name,figure,value
calypso,bench_ch0_gbps,25.74
calypso,bench_ch1_gbps,25.74
calypso,bench_ingress_gbps,52.123
calypso,cell_area_um2,15808.7
calypso,core_area_um2,57803.8
calypso,die_area_um2,60069.4
calypso,excepted_endpoints,0
calypso,exceptions,2
calypso,hold_slack_ns,0.016767
calypso,period_ns,0.709
calypso,power_mw,205.668
calypso,setup_slack_ns,0.012383
calypso,synth_cells,83294
calypso,timed_endpoints,89110
calypso,wire_length_um,1.29176e+06
