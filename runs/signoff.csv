name,figure,value
iq_crosspoint-base,bench_containers_per_frame,64
iq_crosspoint-base,bench_steady_from_ns,44089.2
iq_crosspoint-base,bench_steady_to_ns,52422
iq_crosspoint-base,cell_area_um2,549108
iq_crosspoint-base,core_area_um2,3.33952e+06
iq_crosspoint-base,die_area_um2,3.37998e+06
iq_crosspoint-base,excepted_endpoints,328
iq_crosspoint-base,exceptions,14
iq_crosspoint-base,hold_slack_ns,-1.05452
iq_crosspoint-base,max_delays_ns,12.4
iq_crosspoint-base,period_ns,12.4
iq_crosspoint-base,power_mw,95.6352
iq_crosspoint-base,setup_slack_ns,-8.32622
iq_crosspoint-base,synth_cells,35773
iq_crosspoint-base,timed_endpoints,44898
iq_crosspoint-base,wire_length_um,3.1712e+06
iq_crosspoint-revb,bench_containers_per_frame,64
iq_crosspoint-revb,bench_steady_from_ns,44089.2
iq_crosspoint-revb,bench_steady_to_ns,52422
iq_crosspoint-revb,cell_area_um2,553483
iq_crosspoint-revb,core_area_um2,3.21173e+06
iq_crosspoint-revb,die_area_um2,3.25151e+06
iq_crosspoint-revb,excepted_endpoints,328
iq_crosspoint-revb,exceptions,14
iq_crosspoint-revb,hold_slack_ns,-1.18064
iq_crosspoint-revb,max_delays_ns,12.4
iq_crosspoint-revb,period_ns,12.4
iq_crosspoint-revb,power_mw,95.5992
iq_crosspoint-revb,setup_slack_ns,-3.32788
iq_crosspoint-revb,synth_cells,35773
iq_crosspoint-revb,timed_endpoints,44898
iq_crosspoint-revb,wire_length_um,3.29651e+06
