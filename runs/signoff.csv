name,figure,value
calypso,bench_ch0_gbps,25.74
calypso,bench_ch1_gbps,25.74
calypso,bench_ingress_gbps,51.539
calypso,cell_area_um2,14105
calypso,core_area_um2,57803.8
calypso,die_area_um2,60069.4
calypso,excepted_endpoints,0
calypso,exceptions,2
calypso,hold_slack_ns,0.016388
calypso,period_ns,0.709
calypso,power_mw,199.043
calypso,setup_slack_ns,0.021404
calypso,synth_cells,74837
calypso,timed_endpoints,85322
calypso,wire_length_um,1.21065e+06
