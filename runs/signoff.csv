name,figure,value
calypso,bench_ch0_gbps,25.74
calypso,bench_ch1_gbps,25.74
calypso,bench_ingress_gbps,52.203
calypso,cell_area_um2,15620.7
calypso,core_area_um2,57803.8
calypso,die_area_um2,60069.4
calypso,excepted_endpoints,0
calypso,exceptions,2
calypso,hold_slack_ns,0.017494
calypso,period_ns,0.709
calypso,power_mw,205.611
calypso,setup_slack_ns,0.008178
calypso,synth_cells,81737
calypso,timed_endpoints,88718
calypso,wire_length_um,1.28578e+06
