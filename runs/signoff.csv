name,figure,value
calypso,bench_ch0_gbps,25.4
calypso,bench_ch1_gbps,25.4
calypso,bench_ingress_gbps,51.263
calypso,cell_area_um2,16310.3
calypso,core_area_um2,57803.8
calypso,die_area_um2,60069.4
calypso,excepted_endpoints,0
calypso,exceptions,2
calypso,hold_slack_ns,0.017038
calypso,period_ns,0.709
calypso,power_mw,207.389
calypso,setup_slack_ns,0.022906
calypso,synth_cells,87080
calypso,timed_endpoints,91786
calypso,wire_length_um,1.3056e+06
