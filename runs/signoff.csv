name,figure,value
sounding_correlator,bench_throughput_msps,625
sounding_correlator,cell_area_um2,9846.37
sounding_correlator,core_area_um2,43099.9
sounding_correlator,die_area_um2,44029.7
sounding_correlator,excepted_endpoints,1126
sounding_correlator,exceptions,11
sounding_correlator,hold_slack_ns,0.018621
sounding_correlator,max_delays_ns,0.941
sounding_correlator,period_ns,0.941
sounding_correlator,power_mw,40.5129
sounding_correlator,setup_slack_ns,0.015266
sounding_correlator,synth_cells,68827
sounding_correlator,timed_endpoints,33515
sounding_correlator,wire_length_um,486219
