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
sounding_correlator_rev2,bench_throughput_msps,625
sounding_correlator_rev2,cell_area_um2,9850.79
sounding_correlator_rev2,core_area_um2,43099.9
sounding_correlator_rev2,die_area_um2,44029.7
sounding_correlator_rev2,excepted_endpoints,1130
sounding_correlator_rev2,exceptions,11
sounding_correlator_rev2,hold_slack_ns,0.015956
sounding_correlator_rev2,max_delays_ns,0.941
sounding_correlator_rev2,period_ns,0.941
sounding_correlator_rev2,power_mw,40.6691
sounding_correlator_rev2,setup_slack_ns,0.020519
sounding_correlator_rev2,synth_cells,68700
sounding_correlator_rev2,timed_endpoints,33576
sounding_correlator_rev2,wire_length_um,489716
sounding_correlator_u6,bench_throughput_msps,750
sounding_correlator_u6,cell_area_um2,10552.8
sounding_correlator_u6,core_area_um2,44854.1
sounding_correlator_u6,die_area_um2,45802.7
sounding_correlator_u6,excepted_endpoints,1130
sounding_correlator_u6,exceptions,11
sounding_correlator_u6,hold_slack_ns,0.014977
sounding_correlator_u6,max_delays_ns,0.941
sounding_correlator_u6,period_ns,0.941
sounding_correlator_u6,power_mw,42.7862
sounding_correlator_u6,setup_slack_ns,0.026768
sounding_correlator_u6,synth_cells,74729
sounding_correlator_u6,timed_endpoints,34998
sounding_correlator_u6,wire_length_um,532807
