name,figure,value
iq_crosspoint-base,bench_containers_per_frame,64
iq_crosspoint-base,bench_steady_from_ns,44089.2
iq_crosspoint-base,bench_steady_to_ns,52422
iq_crosspoint-base,cell_area_um2,552823
iq_crosspoint-base,core_area_um2,3.33952e+06
iq_crosspoint-base,die_area_um2,3.37998e+06
iq_crosspoint-base,excepted_endpoints,328
iq_crosspoint-base,exceptions,14
iq_crosspoint-base,hold_slack_ns,-1.17522
iq_crosspoint-base,max_delays_ns,12.4
iq_crosspoint-base,period_ns,12.4
iq_crosspoint-base,power_mw,96.5607
iq_crosspoint-base,setup_slack_ns,-3.6378
iq_crosspoint-base,synth_cells,35773
iq_crosspoint-base,timed_endpoints,44898
iq_crosspoint-base,wire_length_um,4.05703e+06
iq_crosspoint-revb,bench_containers_per_frame,64
iq_crosspoint-revb,bench_steady_from_ns,44089.2
iq_crosspoint-revb,bench_steady_to_ns,52422
iq_crosspoint-revb,cell_area_um2,549362
iq_crosspoint-revb,core_area_um2,3.21173e+06
iq_crosspoint-revb,die_area_um2,3.25151e+06
iq_crosspoint-revb,excepted_endpoints,328
iq_crosspoint-revb,exceptions,14
iq_crosspoint-revb,hold_slack_ns,-1.33164
iq_crosspoint-revb,max_delays_ns,12.4
iq_crosspoint-revb,period_ns,12.4
iq_crosspoint-revb,power_mw,96.5769
iq_crosspoint-revb,setup_slack_ns,-4.76439
iq_crosspoint-revb,synth_cells,35773
iq_crosspoint-revb,timed_endpoints,44898
iq_crosspoint-revb,wire_length_um,3.837e+06
